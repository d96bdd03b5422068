// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_REPORTS = 8;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  dtu_handler dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pkt_valid(1'b0),
    .pkt_first(1'b0),
    .pkt_last(1'b0),
    .pkt_data('0),
    .pkt_msg('0),
    .pkt_slot('0),
    .pkt_offset('0),
    .pkt_length('0),
    .pkt_base('0),
    .pkt_done(),
    .fill_valid(1'b0),
    .fill_data('0),
    .fill_done(),
    .cfg_valid(1'b0),
    .cfg_slot('0),
    .cfg_field('0),
    .cfg_value('0),
    .req_valid(),
    .req_ready(1'b0),
    .req_addr(),
    .req_data(),
    .req_be(),
    .req_msg(),
    .err_valid(),
    .err_code(),
    .err_msg()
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
    automatic bit failed = 0;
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
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = sample - length[chain];
        automatic logic observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed))
          first_known[chain] = sample;
        if (position >= 0 && position < pattern_bits) begin
          automatic logic expected = pattern[chain][position] ^ inverted[chain];
          checked[chain]++;
          if (observed !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MAX_REPORTS)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected bit %0d = %b",
                       chain, sample, observed, position, expected);
          end
        end
        scan_in[chain] = sample < pattern_bits ? pattern[chain][sample] : 1'b0;
      end
      if (sample > 0 && sample % 1000 == 0)
        $display("scan_shift: cycle %0d of %0d, bits checked %0d and %0d, mismatches %0d and %0d",
                 sample, cycles, checked[0], checked[1], errors[0], errors[1]);
    end

    // Judge every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != pattern_bits || errors[chain] != 0)
        failed = 1;
      $display("scan_shift: chain %0d, %0d of %0d bits checked, %0d mismatches, scan_out known from cycle %0d",
               chain, checked[chain], pattern_bits, errors[chain], first_known[chain]);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan_shift: a chain did not shift its pattern");
    end else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
