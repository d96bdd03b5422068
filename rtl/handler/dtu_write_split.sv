// Host boundary split
module dtu_write_split (
  input  logic        clk,
  input  logic        rst,

  // current block from the walk
  input  logic        emit,
  input  logic [47:0] block_addr,
  input  logic [25:0] block_offset,
  input  logic [15:0] block_bytes,
  input  logic [12:0] position,
  input  logic [12:0] packet_bytes,

  output logic        emit_ready,
  output logic [6:0]  piece_bytes,
  output logic        piece_ends_block,
  output logic        piece_ends_packet,

  // piece register
  input  logic        take,
  output logic        piece_valid,
  output logic [47:0] piece_addr,
  output logic [6:0]  piece_len
);

  // bytes to the next 64-byte boundary, in the block and in the packet
  logic [5:0]  lane;
  logic [6:0]  room;
  logic [16:0] block_left;
  logic [12:0] packet_left;

  assign lane = block_addr[5:0] + block_offset[5:0];
  assign room = 7'd64 - {1'b0, lane};
  assign block_left = {1'b0, block_bytes} - block_offset[16:0];
  assign packet_left = packet_bytes - position;

  // shortest of the three
  logic block_in_room;
  logic block_in_packet;
  logic packet_in_room;
  logic packet_in_block;

  assign block_in_room = block_left <= {10'd0, room};
  assign block_in_packet = block_left <= {4'd0, packet_left};
  assign packet_in_room = packet_left <= {6'd0, room};
  assign packet_in_block = {4'd0, packet_left} <= block_left;

  assign piece_ends_block = block_in_room & block_in_packet;
  assign piece_ends_packet = packet_in_room & packet_in_block;

  always_comb begin
    if (piece_ends_block) begin
      piece_bytes = block_left[6:0];
    end else if (piece_ends_packet) begin
      piece_bytes = packet_left[6:0];
    end else begin
      piece_bytes = room;
    end
  end

  assign emit_ready = ~piece_valid | take;

  // piece register
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else if (emit) begin
      piece_valid <= 1'b1;
    end else if (take) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      piece_addr <= block_addr + {22'd0, block_offset};
      piece_len <= piece_bytes;
    end
  end

endmodule
