// Reset synchronizer
module dtu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift must not be reset by captured values, so test mode releases
  // with the pin. An OR serves as the bypass because the pin clears stage2
  // at once; a choice between the pin and stage2 was built with a redundant
  // term that wired the pin past the synchronizer in functional mode.
  assign rst_n_out = stage2 | (test_mode & rst_n_in);

endmodule
