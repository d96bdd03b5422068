// Request merge stage
module dtu_merge_stage #(
  parameter int NUM_INPUTS = 2,
  parameter int WIDTH = 629
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [NUM_INPUTS-1:0]            in_valid,
  input  logic [NUM_INPUTS-1:0][WIDTH-1:0] in_data,
  output logic [NUM_INPUTS-1:0]            in_ready,
  output logic                             out_valid,
  output logic [WIDTH-1:0]                 out_data,
  input  logic                             out_ready
);

  logic [NUM_INPUTS-1:0] last_grant;
  logic [NUM_INPUTS-1:0] grant;
  logic [WIDTH-1:0]      selected;
  logic                  skid_valid;
  logic [WIDTH-1:0]      skid_data;
  logic                  accept;
  logic                  advance;
  logic                  load_out;
  logic                  load_skid;
  logic                  out_clk;
  logic                  skid_clk;

  // grant round robin after the last winner
  always_comb begin
    logic blocked;
    grant = '0;
    for (int last = 0; last < NUM_INPUTS; last++) begin
      blocked = 1'b0;
      for (int step = 1; step <= NUM_INPUTS; step++) begin
        if (last_grant[last] && in_valid[(last + step) % NUM_INPUTS] && !blocked) begin
          grant[(last + step) % NUM_INPUTS] = 1'b1;
        end
        blocked = blocked | in_valid[(last + step) % NUM_INPUTS];
      end
    end
  end

  // select the granted request
  always_comb begin
    selected = '0;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      selected = selected | (in_data[i] & {WIDTH{grant[i]}});
    end
  end

  // Ready to the inputs comes from the skid flag, so the ready path
  // stops at this stage.
  assign in_ready = grant & {NUM_INPUTS{!skid_valid}};
  assign accept = !skid_valid && (in_valid != '0);
  assign advance = !out_valid || out_ready;
  assign load_out = advance && (skid_valid || accept);
  assign load_skid = accept && !advance;

  // update the valid flags and the last winner
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_grant <= NUM_INPUTS'(1) << (NUM_INPUTS - 1);
    end else begin
      if (advance) begin
        out_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      if (accept) begin
        last_grant <= grant;
      end
    end
  end

  // load the output register
  dtu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= selected;
    end
  end

  // load the skid register
  dtu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (load_skid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= selected;
  end

endmodule
