// Address queue
module dtu_addr_queue (
  input  logic        clk,
  input  logic        rst,

  // pieces from the split
  input  logic        piece_valid,
  input  logic [47:0] piece_addr,
  input  logic [6:0]  piece_len,
  output logic        take,

  // head offered to the payload read, taken when accept is high
  input  logic        accept,
  output logic        head_valid,
  output logic [47:0] head_addr,
  output logic [6:0]  head_len,
  output logic        empty
);

  logic [6:0]  count;
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic        pending;
  logic [63:0] read_data;

  // queue moves
  logic stored_none;
  logic consume;
  logic bypass;
  logic hold;
  logic store;
  logic issue;

  assign stored_none = count == 7'd0;
  assign consume = pending & accept;
  assign bypass = piece_valid & stored_none & ~pending & accept;

  // The piece waits in the split register for one cycle when the last stored
  // entry leaves, because a write now would cost a read bubble next cycle.
  assign hold = piece_valid & stored_none & consume;

  assign store = piece_valid & ~bypass & ~hold & ~count[6];
  assign issue = ~stored_none & (~pending | consume);
  assign take = bypass | store;

  assign head_valid = pending | (piece_valid & stored_none);
  assign head_addr = pending ? read_data[47:0] : piece_addr;
  assign head_len = pending ? read_data[54:48] : piece_len;
  assign empty = stored_none & ~pending;

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 7'd0;
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      pending <= 1'b0;
    end else begin
      count <= count + {6'd0, store} - {6'd0, issue};
      if (store) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 6'd1;
      end
      pending <= issue | (pending & ~consume);
    end
  end

  dtu_sram_addrq u_sram (
    .wclk      (clk),
    .wen_in    (store),
    .waddr_in  (write_ptr),
    .wdata_in  ({9'd0, piece_len, piece_addr}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (issue),
    .raddr_in  (read_ptr),
    .rdata_out (read_data)
  );

endmodule
