// Descriptor slots
module dtu_desc_slots #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // configuration writes
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_slot,
  input  logic [3:0]   cfg_field,
  input  logic [47:0]  cfg_value,
  output logic [31:0]  interval_select,
  output logic [23:0]  interval_mask,
  output logic [31:0]  range_mask,
  output logic [NUM_SLOTS-1:0] programmed,

  // copy of one slot for the walk
  input  logic         capture,
  input  logic [2:0]   capture_slot,
  output logic [11:0]  count0,
  output logic [11:0]  count1,
  output logic [11:0]  count2,
  output logic [15:0]  length0,
  output logic [15:0]  length1,
  output logic [15:0]  length2,
  output logic [47:0]  stride0,
  output logic [47:0]  stride1,
  output logic [47:0]  stride2,
  output logic [47:0]  plane_stride,
  output logic [26:0]  row_bytes,
  output logic [26:0]  last_row_bytes,
  output logic [26:0]  plane_bytes
);

  // Byte counts are kept to 27 bits with bit 26 set for anything larger,
  // because the seek compares them with offsets below 2^26 only.
  logic [26:0] value_bytes;

  assign value_bytes = {|cfg_value[32:26], cfg_value[25:0]};

  // slot registers, one clock gate per field
  logic [27:0] level_q [NUM_SLOTS][3];
  logic [47:0] stride_q [NUM_SLOTS][4];
  logic [26:0] bytes_q [NUM_SLOTS][3];

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic hit;

    assign hit = cfg_valid & (cfg_slot == 3'(s));

    for (genvar f = 0; f < 3; f++) begin : g_level
      logic        gclk;
      logic [27:0] field_q;

      dtu_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit & (cfg_field == 4'(f))),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        field_q <= cfg_value[27:0];
      end

      assign level_q[s][f] = field_q;
    end

    for (genvar f = 0; f < 4; f++) begin : g_stride
      logic        gclk;
      logic [47:0] field_q;

      dtu_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit & (cfg_field == 4'(f + 3))),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        field_q <= cfg_value;
      end

      assign stride_q[s][f] = field_q;
    end

    for (genvar f = 0; f < 3; f++) begin : g_bytes
      logic        gclk;
      logic [26:0] field_q;

      dtu_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit & (cfg_field == 4'(f + 7))),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        field_q <= value_bytes;
      end

      assign bytes_q[s][f] = field_q;
    end

    // commit and invalidate
    always_ff @(posedge clk) begin
      if (rst) begin
        programmed[s] <= 1'b0;
      end else if (hit & (cfg_field == 4'd10)) begin
        programmed[s] <= 1'b1;
      end else if (hit & (cfg_field == 4'd11)) begin
        programmed[s] <= 1'b0;
      end
    end
  end

  // Keep the checkpoint interval decoded: a one-hot shift select for the
  // entry number, the mask of offset bits below the interval, and the mask
  // of offset bits that put the entry out of range.
  localparam int ENTRY_BITS = 8 - $clog2(NUM_SLOTS);

  logic [4:0]  interval;
  logic [31:0] below;

  assign interval = cfg_value[4:0];
  assign below = (32'd1 << interval) - 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_select <= 32'd1;
      interval_mask <= 24'd0;
      range_mask <= ~((32'd1 << ENTRY_BITS) - 32'd1);
    end else if (cfg_valid & (cfg_field == 4'd15)) begin
      interval_select <= 32'd1 << interval;
      interval_mask <= below[23:0];
      range_mask <= ~((below << ENTRY_BITS) | ((32'd1 << ENTRY_BITS) - 32'd1));
    end
  end

  // walk-local copy
  localparam int SLOT_BITS = $clog2(NUM_SLOTS);

  logic                 copy_clk;
  logic [SLOT_BITS-1:0] pick;

  assign pick = 32'(capture_slot) < NUM_SLOTS ? capture_slot[SLOT_BITS-1:0] : '0;

  dtu_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (capture),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    count0 <= level_q[pick][0][11:0];
    count1 <= level_q[pick][1][11:0];
    count2 <= level_q[pick][2][11:0];
    length0 <= level_q[pick][0][27:12];
    length1 <= level_q[pick][1][27:12];
    length2 <= level_q[pick][2][27:12];
    stride0 <= stride_q[pick][0];
    stride1 <= stride_q[pick][1];
    stride2 <= stride_q[pick][2];
    plane_stride <= stride_q[pick][3];
    row_bytes <= bytes_q[pick][0];
    last_row_bytes <= bytes_q[pick][1];
    plane_bytes <= bytes_q[pick][2];
  end

endmodule
