// Host write port
module dtu_host_port #(
  parameter int CREDIT_BITS = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        in_valid,
  input  logic [1:0][628:0] in_data,
  output logic [1:0]        in_ready,
  input  logic              hw_credit,
  output logic              hw_valid,
  output logic [47:0]       hw_addr,
  output logic [511:0]      hw_data,
  output logic [63:0]       hw_be,
  output logic              write_valid,
  output logic [4:0]        write_msg,
  output logic [6:0]        write_bytes
);

  logic                   prefer_hub;
  logic                   grant_hub;
  logic                   grant_column;
  logic                   advance;
  logic                   accept;
  logic                   merge_clk;
  logic                   merged_valid;
  logic [628:0]           merged_data;
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                   has_credit;
  logic                   credits_full;
  logic                   issue;
  logic                   out_valid;
  logic                   out_clk;
  logic [1:0]             count2 [32];
  logic [2:0]             count4 [16];
  logic [3:0]             count8 [8];
  logic [4:0]             count16 [4];
  logic [5:0]             count32 [2];
  logic [6:0]             enabled_bytes;

  // count host credits
  // The count holds at its largest value, so a credit beyond it goes unused
  // and the count never wraps.
  assign has_credit = credits != '0;
  assign credits_full = &credits;
  assign issue = merged_valid && has_credit;

  // The final merge takes its ready straight from the credit count beside
  // it, so it needs no skid buffer. Input 0 is the column chain, input 1
  // the hub, and they alternate while both wait.
  assign grant_hub = in_valid[1] && (!in_valid[0] || prefer_hub);
  assign grant_column = in_valid[0] && !grant_hub;
  assign advance = !merged_valid || has_credit;
  assign accept = advance && in_valid != 2'b00;
  assign in_ready = {grant_hub, grant_column} & {2{advance}};

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      prefer_hub <= 1'b0;
    end else begin
      if (advance) begin
        merged_valid <= in_valid != 2'b00;
      end
      if (accept) begin
        prefer_hub <= !grant_hub;
      end
    end
  end

  dtu_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (accept),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_data <= grant_hub ? in_data[1] : in_data[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= hw_credit;
      credits <= credits + CREDIT_BITS'(credit_in && !credits_full) - CREDIT_BITS'(issue);
    end
  end

  // count enabled bytes as a balanced tree
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count2[i] = {1'b0, merged_data[560 + 2*i]} + {1'b0, merged_data[561 + 2*i]};
    end
    for (int i = 0; i < 16; i++) begin
      count4[i] = {1'b0, count2[2*i]} + {1'b0, count2[2*i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      count8[i] = {1'b0, count4[2*i]} + {1'b0, count4[2*i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      count16[i] = {1'b0, count8[2*i]} + {1'b0, count8[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      count32[i] = {1'b0, count16[2*i]} + {1'b0, count16[2*i + 1]};
    end
    enabled_bytes = {1'b0, count32[0]} + {1'b0, count32[1]};
  end

  // register the write
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue;
    end
  end

  dtu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (issue),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    hw_data <= merged_data[511:0];
    hw_addr <= merged_data[559:512];
    hw_be <= merged_data[623:560];
    write_msg <= merged_data[628:624];
    write_bytes <= enabled_bytes;
  end

  // Gate valid with the reset, so that it falls at once.
  assign hw_valid = out_valid && rst_n;
  assign write_valid = out_valid;

endmodule
