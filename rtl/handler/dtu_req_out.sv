// Request output
module dtu_req_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // rotated request
  input  logic         in_valid,
  input  logic [47:0]  in_addr,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_be,
  input  logic [4:0]   in_msg,
  output logic         stall,

  // port
  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_addr,
  output logic [511:0] req_data,
  output logic [63:0]  req_be,
  output logic [4:0]   req_msg
);

  // The skid register takes the request that arrives while the port waits,
  // so the pipeline behind it stalls on a flop and not on req_ready.
  logic         skid_valid;
  logic [47:0]  skid_addr;
  logic [511:0] skid_data;
  logic [63:0]  skid_be;
  logic [4:0]   skid_msg;

  logic push;
  logic out_free;
  logic out_load;
  logic skid_load;

  assign stall = skid_valid;
  assign push = in_valid & ~skid_valid;
  assign out_free = ~req_valid | req_ready;
  assign out_load = out_free & (skid_valid | push);
  assign skid_load = push & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        req_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output register
  logic out_clk;

  dtu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      req_addr <= skid_addr;
      req_data <= skid_data;
      req_be <= skid_be;
      req_msg <= skid_msg;
    end else begin
      req_addr <= in_addr;
      req_data <= in_data;
      req_be <= in_be;
      req_msg <= in_msg;
    end
  end

  // skid register
  logic skid_clk;

  dtu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= in_addr;
    skid_data <= in_data;
    skid_be <= in_be;
    skid_msg <= in_msg;
  end

endmodule
