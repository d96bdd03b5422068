// Message completion counters
module dtu_completion (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [4:0]  write_msg,
  input  logic [6:0]  write_bytes,
  input  logic        target_write,
  input  logic [4:0]  target_msg,
  input  logic [31:0] target_value,
  input  logic [4:0]  read_msg,
  output logic [31:0] read_value,
  output logic        cpl_valid,
  output logic [4:0]  cpl_msg
);

  logic [31:0] target [32];
  logic [31:0] count [32];
  logic [31:0] fresh;
  logic [31:0] count_sel;
  logic [31:0] target_sel;
  logic [31:0] sum;
  logic        complete;
  logic        cpl_q;

  // add the write to its message
  assign count_sel = fresh[write_msg] ? '0 : count[write_msg];
  assign sum = count_sel + 32'(write_bytes);
  assign target_sel = target[write_msg];
  assign complete = write_valid && (target_sel != '0) && (sum == target_sel);

  // A counter restarts by its fresh flag, which reads it as zero. The
  // counters then load the sum alone, and the compare stays off their path.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end else begin
      for (int m = 0; m < 32; m++) begin
        if (target_write && target_msg == 5'(m)) begin
          fresh[m] <= 1'b1;
        end else if (write_valid && write_msg == 5'(m)) begin
          fresh[m] <= complete;
        end
      end
    end
  end

  for (genvar m = 0; m < 32; m++) begin : g_message
    logic [31:0] count_q;
    logic [31:0] target_q;
    logic        count_clk;
    logic        target_clk;

    // count bytes
    dtu_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (write_valid && write_msg == 5'(m)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= sum;
      end
    end

    // hold the expected count
    dtu_clock_gate u_target_gate (
      .clk     (clk),
      .enable  (target_write && target_msg == 5'(m)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (target_clk)
    );

    always_ff @(posedge target_clk) begin
      if (rst) begin
        target_q <= '0;
      end else begin
        target_q <= target_value;
      end
    end

    assign count[m] = count_q;
    assign target[m] = target_q;
  end

  assign read_value = target[read_msg];

  // raise the completion
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_q <= 1'b0;
      cpl_msg <= '0;
    end else begin
      cpl_q <= complete;
      if (complete) begin
        cpl_msg <= write_msg;
      end
    end
  end

  assign cpl_valid = cpl_q && rst_n;

endmodule
