// SRAMs for the walk proof
// The read register loads an undriven net, which the prover reads as any
// value in each cycle. The miter ties the two designs' read registers
// together and shows in every cycle that their inputs agree, so that both
// designs see what one SRAM would give them.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  logic [255:0] rd_any;
  always_ff @(posedge clk) begin
    rd_out <= rd_any;
  end
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  logic [127:0] rd_any;
  always_ff @(posedge clk) begin
    rd_out <= rd_any;
  end
endmodule

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
  logic [63:0] rdata_any;
  always_ff @(posedge rclk) begin
    rdata_out <= rdata_any;
  end
endmodule
