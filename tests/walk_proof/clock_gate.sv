// Clock gate for the walk proof
// The proof's copy of the RTL runs each gated block on the input clock under
// the gate's enable, so this output drives nothing.
module dtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
