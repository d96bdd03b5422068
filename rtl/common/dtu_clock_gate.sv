// Clock gate
module dtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // A synchronous reset must reach every gated flop, so reset opens the gate.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
