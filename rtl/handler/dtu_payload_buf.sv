// Payload buffer
module dtu_payload_buf (
  input  logic         clk,
  input  logic         rst,

  // beats of the packet
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  output logic         loaded,
  input  logic         release_packet,

  // piece read
  input  logic         stall,
  output logic         accept,
  input  logic         head_valid,
  input  logic [47:0]  head_addr,
  input  logic [6:0]   head_len,
  input  logic [4:0]   msg,

  // read stage register
  output logic         fetch,
  output logic [511:0] read_data,
  output logic         stage_valid,
  output logic [47:0]  stage_addr,
  output logic [6:0]   stage_len,
  output logic [5:0]   stage_start,
  output logic [5:0]   stage_shift,
  output logic         stage_span,
  output logic [4:0]   stage_msg
);

  // beat write address
  logic [6:0] write_beat;
  logic [6:0] beat_index;
  logic       write_en;

  assign beat_index = beat_first ? 7'd0 : write_beat;

  // Beats past the 64th only come with a wrong packet length and are dropped
  // so that they cannot overwrite the start of the packet.
  assign write_en = beat_valid & ~beat_index[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_beat <= 7'd0;
      loaded <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_beat <= beat_index + {6'd0, ~beat_index[6]};
      end
      if (release_packet) begin
        loaded <= 1'b0;
      end else if (beat_valid & beat_last) begin
        loaded <= 1'b1;
      end
    end
  end

  // piece position and the beat it needs
  logic [12:0] read_pos;
  logic [5:0]  start_lane;
  logic [6:0]  reach;
  logic        at_beat_start;
  logic        crosses;
  logic        take;
  logic [5:0]  read_beat;

  assign accept = loaded & ~stall;
  assign take = head_valid & accept;
  assign start_lane = read_pos[5:0];
  assign reach = {1'b0, start_lane} + head_len;
  assign at_beat_start = start_lane == 6'd0;
  assign crosses = reach[6] & (reach[5:0] != 6'd0);

  // A piece reads a new beat when it holds the first byte of one. The beat
  // before it stays in the rotator for pieces that span two beats.
  assign fetch = take & (head_len != 7'd0) & (at_beat_start | crosses);
  assign read_beat = read_pos[11:6] + {5'd0, ~at_beat_start};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pos <= 13'd0;
    end else if (release_packet) begin
      read_pos <= 13'd0;
    end else if (take) begin
      read_pos <= read_pos + {6'd0, head_len};
    end
  end

  // read stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (~stall) begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_addr <= head_addr;
      stage_len <= head_len;
      stage_start <= start_lane;
      stage_shift <= start_lane - head_addr[5:0];
      stage_span <= crosses;
      stage_msg <= msg;
    end
  end

  // two SRAMs, low and high half of each beat
  logic       ram_ce;
  logic [5:0] ram_addr;

  assign ram_ce = write_en | fetch;
  assign ram_addr = write_en ? beat_index[5:0] : read_beat;

  dtu_sram_payload u_sram_low (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (write_en),
    .addr_in (ram_addr),
    .wd_in   (beat_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  dtu_sram_payload u_sram_high (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (write_en),
    .addr_in (ram_addr),
    .wd_in   (beat_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
