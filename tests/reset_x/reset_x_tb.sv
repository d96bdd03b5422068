// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.53;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FABRIC_RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;
  logic         pl_valid;
  logic [511:0] pl_data;
  logic [127:0] pl_hdr;
  logic         pl_first;
  logic         pl_last;
  logic [6:0]   pl_bytes;
  wire          pl_ready;
  logic         ck_valid;
  logic [127:0] ck_data;
  wire          ck_credit;
  wire          hw_valid;
  wire  [47:0]  hw_addr;
  wire  [511:0] hw_data;
  wire  [63:0]  hw_be;
  logic         hw_credit;
  wire          cpl_valid;
  wire  [4:0]   cpl_msg;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  dtu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pl_valid      (pl_valid),
    .pl_data       (pl_data),
    .pl_hdr        (pl_hdr),
    .pl_first      (pl_first),
    .pl_last       (pl_last),
    .pl_bytes      (pl_bytes),
    .pl_ready      (pl_ready),
    .ck_valid      (ck_valid),
    .ck_data       (ck_data),
    .ck_credit     (ck_credit),
    .hw_valid      (hw_valid),
    .hw_addr       (hw_addr),
    .hw_data       (hw_data),
    .hw_be         (hw_be),
    .hw_credit     (hw_credit),
    .cpl_valid     (cpl_valid),
    .cpl_msg       (cpl_msg),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // collect the handlers' control outputs
  wire [7:0] req_valid = {dut.u_handler7.req_valid, dut.u_handler6.req_valid, dut.u_handler5.req_valid,
                          dut.u_handler4.req_valid, dut.u_handler3.req_valid, dut.u_handler2.req_valid,
                          dut.u_handler1.req_valid, dut.u_handler0.req_valid};
  wire [7:0] pkt_done = {dut.u_handler7.pkt_done, dut.u_handler6.pkt_done, dut.u_handler5.pkt_done,
                         dut.u_handler4.pkt_done, dut.u_handler3.pkt_done, dut.u_handler2.pkt_done,
                         dut.u_handler1.pkt_done, dut.u_handler0.pkt_done};
  wire [7:0] fill_done = {dut.u_handler7.fill_done, dut.u_handler6.fill_done, dut.u_handler5.fill_done,
                          dut.u_handler4.fill_done, dut.u_handler3.fill_done, dut.u_handler2.fill_done,
                          dut.u_handler1.fill_done, dut.u_handler0.fill_done};
  wire [7:0] err_valid = {dut.u_handler7.err_valid, dut.u_handler6.err_valid, dut.u_handler5.err_valid,
                          dut.u_handler4.err_valid, dut.u_handler3.err_valid, dut.u_handler2.err_valid,
                          dut.u_handler1.err_valid, dut.u_handler0.err_valid};

  // Track when each reset has acted
  bit  core_acted;
  bit  handler_acted;
  bit  fabric_acted;
  bit  finished;
  int  samples;
  int  unknowns;
  int  clk_edges;
  int  hclk_edges;

  // Run the clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    clk_edges++;

  always @(posedge hclk)
    hclk_edges++;

  // Report an unknown output
  function automatic void report(string name, logic [7:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("reset_x: %s is %b at %0.3f ns", name, value, $realtime);
  endfunction

  task automatic sample();
    samples++;
    if (core_acted) begin
      if ($isunknown(pl_ready))
        report("pl_ready", 8'(pl_ready));
      if ($isunknown(ck_credit))
        report("ck_credit", 8'(ck_credit));
      if ($isunknown(hw_valid))
        report("hw_valid", 8'(hw_valid));
      if ($isunknown(cpl_valid))
        report("cpl_valid", 8'(cpl_valid));
    end
    if (handler_acted) begin
      if ($isunknown(req_valid))
        report("req_valid", req_valid);
      if ($isunknown(pkt_done))
        report("pkt_done", pkt_done);
      if ($isunknown(fill_done))
        report("fill_done", fill_done);
      if ($isunknown(err_valid))
        report("err_valid", err_valid);
    end
    if (fabric_acted) begin
      if ($isunknown(ahb_hreadyout))
        report("ahb_hreadyout", 8'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report("ahb_hresp", 8'(ahb_hresp));
    end
  endtask

  // Sample after every edge of both clocks, once the outputs have settled
  always @(clk) begin
    #0.1;
    sample();
  end

  always @(hclk) begin
    #0.1;
    sample();
  end

  // Stop a hung run
  initial begin
    #5000.0;
    $display("reset_x: watchdog expired");
    $error("RESET X FAIL");
    $finish;
  end

  // Run one AHB-Lite read
  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 40) begin
      @(negedge hclk);
      waits++;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= 40) begin
      $display("reset_x: read of %h never completed", addr);
      unknowns++;
    end
  endtask

  logic [31:0] value;
  logic        error;

  initial begin
    // Hold control inputs idle and leave data inputs unknown
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    pl_valid = 1'b0;
    pl_data = 'x;
    pl_hdr = 'x;
    pl_first = 1'bx;
    pl_last = 1'bx;
    pl_bytes = 'x;
    ck_valid = 1'b0;
    ck_data = 'x;
    hw_credit = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
    rst_n = 1'bx;
    hresetn = 1'bx;
    core_acted = 1'b0;
    handler_acted = 1'b0;
    fabric_acted = 1'b0;
    samples = 0;
    unknowns = 0;
    clk_edges = 0;
    hclk_edges = 0;
    $display("reset_x: registers, memories and resets start unknown");

    // Assert both resets
    #3.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("reset_x: rst_n and hresetn low at %0.3f ns", $realtime);
    #0.05;
    core_acted = 1'b1;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        handler_acted = 1'b1;
      end
      begin
        @(posedge hclk);
        fabric_acted = 1'b1;
      end
    join

    // Release each after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.4;
        rst_n = 1'b1;
        $display("reset_x: rst_n released at %0.3f ns after %0d clk edges", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.05;
        hresetn = 1'b1;
        $display("reset_x: hresetn released at %0.3f ns after %0d hclk edges", $realtime, FABRIC_RESET_CYCLES);
      end
    join

    // Wait for the core to report ready
    for (int poll = 0; poll < 20; poll++) begin
      ahb_read(12'h010, value, error);
      if (error === 1'b0 && value[0] === 1'b1)
        break;
    end
    $display("reset_x: CORE_STATUS %h at %0.3f ns", value, $realtime);
    if (value[0] !== 1'b1) begin
      $display("reset_x: core never reported ready");
      unknowns++;
    end

    // Read an hclk register and a core register
    ahb_read(12'h000, value, error);
    $display("reset_x: ID %h, response %b", value, error);
    if (error !== 1'b0 || $isunknown(value)) begin
      $display("reset_x: ID read failed");
      unknowns++;
    end
    ahb_read(12'h004, value, error);
    $display("reset_x: INTERVAL %h, response %b", value, error);
    if (error !== 1'b0 || $isunknown(value)) begin
      $display("reset_x: INTERVAL read failed");
      unknowns++;
    end

    // Idle and give the verdict
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x: %0d samples over %0d clk and %0d hclk edges, %0d unknown", samples, clk_edges, hclk_edges,
             unknowns);
    if (unknowns == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL");
    end
    $finish;
  end

endmodule
