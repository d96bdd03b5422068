// Byte rotator
module dtu_rotator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fetch,
  input  logic [511:0] read_data,
  input  logic [5:0]   lane,
  input  logic [6:0]   bytes,
  input  logic [5:0]   start,
  input  logic [5:0]   shift,
  input  logic         span,

  output logic [511:0] data,
  output logic [63:0]  enables
);

  // previous beat, kept while a new one is read
  logic         held_clk;
  logic [511:0] held;

  dtu_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (fetch),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= read_data;
  end

  // merge: bytes from the start lane up come from the previous beat
  logic [63:0]  upper;
  logic [511:0] merged;

  assign upper = {64{span}} & ({64{1'b1}} << start);

  for (genvar j = 0; j < 64; j++) begin : g_merge
    assign merged[8*j +: 8] = upper[j] ? held[8*j +: 8] : read_data[8*j +: 8];
  end

  // rotate toward lane 0 by shift bytes
  logic [511:0] level [7];

  assign level[0] = merged;

  for (genvar k = 0; k < 6; k++) begin : g_rotate
    localparam int STEP = 8 << k;

    assign level[k+1] = shift[k] ? {level[k][STEP-1:0], level[k][511:STEP]} : level[k];
  end

  assign data = level[6];

  // lanes of the write
  logic [6:0] lane_end;

  assign lane_end = {1'b0, lane} + bytes;

  for (genvar j = 0; j < 64; j++) begin : g_enable
    assign enables[j] = (7'(j) >= {1'b0, lane}) & (7'(j) < lane_end);
  end

endmodule
