// Bit synchronizer
module dtu_sync #(
  parameter int WIDTH = 1,
  parameter int RESYNC = 0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // two stages, cleared asynchronously
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // When clear_n belongs to the other clock domain, stage2 can fall at any
  // time. Two more stages that clear_n does not reach keep the receiving
  // logic out of the metastable window.
  if (RESYNC != 0) begin : g_resync
    logic [WIDTH-1:0] stage3;
    logic [WIDTH-1:0] stage4;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage3 <= '0;
        stage4 <= '0;
      end else begin
        stage3 <= stage2;
        stage4 <= stage3;
      end
    end

    assign q = stage4;
  end else begin : g_plain
    assign q = stage2;
  end

endmodule
