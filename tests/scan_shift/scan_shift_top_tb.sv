// Top-level scan shift testbench
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 20;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_REPORTS = 8;

  // Both clocks share the shift clock, so chain 19 shifts with the others
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  dtu_top dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .hclk(shift_clk),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pl_valid(1'b0),
    .pl_data('0),
    .pl_hdr('0),
    .pl_first(1'b0),
    .pl_last(1'b0),
    .pl_bytes('0),
    .pl_ready(),
    .ck_valid(1'b0),
    .ck_data('0),
    .ck_credit(),
    .hw_valid(),
    .hw_addr(),
    .hw_data(),
    .hw_be(),
    .hw_credit(1'b0),
    .cpl_valid(),
    .cpl_msg(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp()
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int pattern_bits;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_known [CHAINS];

  // Fill a pattern from a 32-bit LFSR, with a fixed prefix
  function automatic void make_pattern(int chain);
    logic [31:0] state = 32'h1D7C_0000 ^ (32'h9E37_79B9 * (chain + 1));
    pattern[chain] = new[pattern_bits];
    for (int i = 0; i < pattern_bits; i++) begin
      if (i < 8)
        pattern[chain][i] = (8'b0011_0101 >> i) & 1;
      else begin
        state = {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'h0);
        pattern[chain][i] = state[0];
      end
    end
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int failed_chains = 0;
    automatic int total_checked = 0;
    automatic int total_errors = 0;
    int cycles;
    int chains;

    // Read the chains from the tracer's arguments
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan_shift: +chains must be %0d", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 2) begin
        $error("scan_shift: no length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $error("scan_shift: no polarity for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Make one pattern per chain, long enough to pass through every flop
    pattern_bits = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      first_known[chain] = -1;
      $display("scan_shift: chain %0d, %0d flops, output %s, %0d pattern bits",
               chain, length[chain], inverted[chain] ? "inverted" : "not inverted", pattern_bits);
    end
    cycles = longest + pattern_bits;
    $display("scan_shift: shifting %0d cycles at %.1f ns", cycles, SHIFT_PERIOD);

    // Shift: sample after each rising edge, then drive the next bit
    for (int sample = 0; sample <= cycles; sample++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = sample - length[chain];
        automatic logic observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed))
          first_known[chain] = sample;
        if (position >= 0 && position < pattern_bits) begin
          automatic logic expected = pattern[chain][position] ^ inverted[chain];
          checked[chain]++;
          total_checked++;
          if (observed !== expected) begin
            errors[chain]++;
            total_errors++;
            if (errors[chain] <= MAX_REPORTS)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected bit %0d = %b",
                       chain, sample, observed, position, expected);
          end
        end
        scan_in[chain] = sample < pattern_bits ? pattern[chain][sample] : 1'b0;
      end
      if (sample > 0 && sample % 1000 == 0)
        $display("scan_shift: cycle %0d of %0d, %0d bits checked, %0d mismatches",
                 sample, cycles, total_checked, total_errors);
    end

    // Judge every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != pattern_bits || errors[chain] != 0)
        failed_chains++;
      $display("scan_shift: chain %0d, %0d of %0d bits checked, %0d mismatches, scan_out known from cycle %0d",
               chain, checked[chain], pattern_bits, errors[chain], first_known[chain]);
    end
    $display("scan_shift: %0d chains, %0d of %0d bits checked, %0d mismatches, %0d chains failed",
             CHAINS, total_checked, CHAINS * pattern_bits, total_errors, failed_chains);
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("scan_shift: %0d chains did not shift their pattern", failed_chains);
    end else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
