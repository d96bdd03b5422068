// Top-level testbench
`timescale 1ns/1ps

module dtu_tb;
  import dtu_model_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int NUM_HANDLERS = 8;
  localparam int CREDIT_LIMIT = 4095;

  // Define DTU_NUM_SLOTS to build the bench on a top with fewer slots. The
  // default build sets no parameter of the top, because its netlist has none.
`ifdef DTU_NUM_SLOTS
  localparam int NUM_SLOTS = `DTU_NUM_SLOTS;
`else
  localparam int NUM_SLOTS = 8;
`endif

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
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

`ifdef DTU_NUM_SLOTS
  dtu_top #(
    .NUM_SLOTS (NUM_SLOTS)
  ) dut (
`else
  dtu_top dut (
`endif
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

  // Hold the run settings
  string    test_name;
  int       seed;
  real      period_ns;
  real      hclk_period_ns;
  real      hclk_phase_ns;
  real      watchdog_ns;
  int       errors;
  bit       trace;
  dtu_model model;

  // Track reset and edges
  longint unsigned rng_state;
  longint          clk_edges;
  longint          hclk_edges;
  longint          release_edge;
  bit              core_checks;
  bit              reset_checks;
  int              hresetn_low_edges;

  // Queue payload packets
  dtu_packet send_queue[$];
  dtu_packet active[$];
  dtu_packet current;

  // Use a flag, not a null test on the handle, because Verilator 5.046 evaluated that test wrongly in the driver.
  bit        sending;
  int        current_beat;
  int        packet_count;
  int        beat_gap_pct;
  int        packet_gap;
  int        gap_left;
  bit        payload_hold;

  // Track host credits and writes
  int        host_depth;
  int        credit_delay_max;
  bit        credit_hold;
  bit        credit_auto;
  longint    credit_due[$];
  longint    credits_given;
  int        credits_held;
  longint    writes_seen;
  int        completion_expected[longint];
  int        floating[longint unsigned];
  bit [64:0] length_seen;
  int        latency_worst;
  int        latency_checked;

  // Measure the throughput window
  longint    window_start;
  longint    window_end;
  longint    window_bytes;
  longint    window_writes;
  longint    first_write_edge;

  // Queue checkpoint fills
  bit [127:0] fill_queue[$];
  int         fill_credits;
  bit         fill_hold;
  longint     fills_sent;


  // Drive the AHB-Lite master
  ahb_xfer_t ahb_list[$];
  bit        ahb_busy;
  longint    ahb_done_edge;
  bit        ahb_aborted;
  bit        ahb_start_now;
  bit        other_active;
  bit        other_ready;

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  // Report failures
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clk_edges, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  // Draw random numbers
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic longint unsigned rand48();
    return {rand32(), rand32()} & ADDR_MASK;
  endfunction

  // Generate both clocks
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    clk_edges = 0;
    hclk_edges = 0;
    wait (period_ns > 0.0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join
  end

  always @(posedge clk)
    clk_edges++;

  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn === 1'b0)
      hresetn_low_edges++;
    else
      hresetn_low_edges = 0;
  end

  // Stop a hung run
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH ERROR: watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Check outputs fall with rst_n
  always @(negedge rst_n) begin
    if (reset_checks) begin
      #0.05;
      if (pl_ready !== 1'b0 || ck_credit !== 1'b0 || hw_valid !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("handshake outputs not low right after rst_n fell: pl_ready %b ck_credit %b hw_valid %b cpl_valid %b",
                       pl_ready, ck_credit, hw_valid, cpl_valid));
    end
  end

  // Check 20 ps after the edge, so that a reset falling on the edge has settled.
  always @(negedge clk) begin
    #0.02;
    if (reset_checks && rst_n === 1'b0) begin
      if (pl_ready !== 1'b0 || ck_credit !== 1'b0 || hw_valid !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("handshake outputs while rst_n is low: pl_ready %b ck_credit %b hw_valid %b cpl_valid %b",
                       pl_ready, ck_credit, hw_valid, cpl_valid));
    end
  end

  // Check idle AHB-Lite outputs
  always @(negedge hclk) begin
    if (reset_checks && hresetn === 1'b0 && hresetn_low_edges >= 1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    end else if (reset_checks && hresetn === 1'b1 && !ahb_busy && hclk_edges > ahb_done_edge) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b with no transfer", ahb_hreadyout, ahb_hresp));
    end
  end

  // Drive payload beats
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      pl_valid = 1'b0;
      sending = 1'b0;
    end else begin
      if (!sending && gap_left > 0) begin
        gap_left--;
      end else if (!sending && send_queue.size() > 0 && !payload_hold) begin
        current = send_queue.pop_front();
        current_beat = 0;
        sending = 1'b1;
      end

      if (sending && (beat_gap_pct == 0 || rand_range(0, 99) >= beat_gap_pct)) begin
        pl_valid = 1'b1;
        pl_first = current_beat == 0;
        pl_last = current_beat == current.beats - 1;
        pl_data = current.beat_data(current_beat);
        pl_hdr = (current_beat == 0) ? current.header() : {rand32(), rand32(), rand32(), rand32()};
        pl_bytes = (current_beat == current.beats - 1) ? 7'(current.last_bytes) : 7'(rand_range(1, 64));
      end else begin
        pl_valid = 1'b0;
      end

      if (core_checks && sending && current_beat > 0 && pl_ready !== 1'b1)
        fail($sformatf("pl_ready low inside packet %0d", current.id));

      if (pl_valid && pl_ready === 1'b1) begin
        if (current_beat == 0)
          start_packet(current);
        if (current_beat == current.beats - 1) begin
          current.last_beat_edge = clk_edges + 1;
          sending = 1'b0;
          gap_left = packet_gap;
        end else begin
          current_beat++;
        end
      end
    end
  end

  // Predict writes at the header
  function automatic void start_packet(dtu_packet packet);
    model.predict(packet);
    if (trace)
      note($sformatf("packet %0d msg %0d slot %0d offset %0d length %0d beats %0d: %0d writes, error %0d, seek %0d", packet.id,
                     packet.msg, packet.slot, packet.offset, packet.length, packet.beats, packet.writes.size(), packet.error,
                     packet.seek_steps));
    if (packet.length_error)
      model.log_packet_error(6, packet.msg);
    if (packet.error != 0)
      model.log_packet_error(packet.error, packet.msg);
    if (packet.writes.size() > 0)
      active.push_back(packet);
  endfunction

  // Drive checkpoint fills
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      ck_valid = 1'b0;
    end else begin
      if (core_checks && ck_credit === 1'b1) begin
        fill_credits++;
        if (fill_credits > FILL_DEPTH)
          fail($sformatf("ck_credit returned %0d credits, more than the fill buffer depth", fill_credits));
      end
      if (fill_queue.size() > 0 && fill_credits > 0 && !fill_hold) begin
        ck_valid = 1'b1;
        ck_data = fill_queue.pop_front();
        fill_credits--;
        fills_sent++;
        void'(model.fill(ck_data));
      end else begin
        ck_valid = 1'b0;
        ck_data = {rand32(), rand32(), rand32(), rand32()};
      end
    end
  end

  // Watch the host port
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      hw_credit = 1'b0;
    end else begin
      if (core_checks)
        check_host_port();

      // The block's count holds at 4,095, so a credit that comes while it is full is lost. The bench counts a
      // credit when it drives it, ahead of the block, which matters only at the limit. The runs reach the limit
      // only with a depth returned to an idle block after reset.
      hw_credit = 1'b0;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= clk_edges) begin
        void'(credit_due.pop_front());
        hw_credit = 1'b1;
        credits_given++;
        if (credits_held < CREDIT_LIMIT)
          credits_held++;
      end
    end
  end

  function automatic bit write_matches(write_t expected);
    bit [63:0] compare;
    if (hw_addr !== expected.addr[47:0] || hw_be !== expected.be)
      return 1'b0;
    compare = expected.be & expected.known;
    for (int lane = 0; lane < 64; lane++)
      if (compare[lane] && hw_data[8*lane +: 8] !== expected.data[8*lane +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_host_port();
    int bytes;
    int found;
    int latency;

    // check completions
    if (cpl_valid === 1'b1) begin
      if (!completion_expected.exists(clk_edges))
        fail($sformatf("unexpected completion of message %0d", cpl_msg));
      else if (cpl_msg !== 5'(completion_expected[clk_edges]))
        fail($sformatf("completion of message %0d, expected %0d", cpl_msg, completion_expected[clk_edges]));
    end else if (cpl_valid !== 1'b0) begin
      fail("cpl_valid unknown");
    end else if (completion_expected.exists(clk_edges)) begin
      fail($sformatf("missing completion of message %0d", completion_expected[clk_edges]));
    end
    if (completion_expected.exists(clk_edges))
      completion_expected.delete(clk_edges);

    if (hw_valid === 1'b0)
      return;
    if (hw_valid !== 1'b1) begin
      fail("hw_valid unknown");
      return;
    end

    if (trace)
      note($sformatf("host write addr %h be %h", hw_addr, hw_be));

    // check credits
    writes_seen++;
    if (credits_held == 0)
      fail($sformatf("host write %0d issued with no credit left, %0d credits returned", writes_seen, credits_given));
    else
      credits_held--;
    if (credit_auto)
      credit_due.push_back(clk_edges + rand_range(0, credit_delay_max));

    bytes = $countones(hw_be);

    // match a packet's next write
    found = -1;
    if (hw_be === 64'h0) begin
      int candidates;
      candidates = 0;
      foreach (active[index])
        if (write_matches(active[index].writes[active[index].next_write])) begin
          if (candidates == 0)
            found = index;
          candidates++;
        end

      // A zero-length write that two packets expect stays unassigned until one of them moves on.
      if (candidates > 1) begin
        length_seen[0] = 1'b1;
        if (floating.exists(hw_addr))
          floating[hw_addr]++;
        else
          floating[hw_addr] = 1;
        return;
      end
    end else begin
      foreach (active[index]) begin
        write_t head;
        head = active[index].writes[active[index].next_write];
        if (write_matches(head)) begin
          found = index;
          break;
        end
        if (head.be == 0 && floating.exists(head.addr) && active[index].next_write + 1 < active[index].writes.size() &&
            write_matches(active[index].writes[active[index].next_write + 1])) begin
          take_floating(head.addr);
          active[index].next_write++;
          found = index;
          break;
        end
      end
    end

    length_seen[bytes] = 1'b1;
    if (first_write_edge < 0)
      first_write_edge = clk_edges;
    if (clk_edges >= window_start && clk_edges < window_end) begin
      window_bytes += bytes;
      window_writes++;
    end

    if (found < 0) begin
      string heads;
      heads = "";
      foreach (active[index])
        heads = {heads, $sformatf(" [packet %0d msg %0d: addr %h be %h]", active[index].id, active[index].msg,
                                  active[index].writes[active[index].next_write].addr,
                                  active[index].writes[active[index].next_write].be)};
      fail($sformatf("unexpected host write addr %h be %h; expected one of:%s", hw_addr, hw_be,
                     heads == "" ? " none" : heads));
      return;
    end

    begin
      dtu_packet packet;
      packet = active[found];
      if (packet.next_write == 0) begin
        if (packet.check_latency) begin
          latency = int'(clk_edges - packet.last_beat_edge);
          latency_checked++;
          if (latency - packet.seek_steps > latency_worst)
            latency_worst = latency - packet.seek_steps;
          if (latency > 15 + packet.seek_steps)
            fail($sformatf("packet %0d: first write %0d cycles after its last beat, bound %0d (seek steps %0d)",
                           packet.id, latency, 15 + packet.seek_steps, packet.seek_steps));
        end
      end
      packet.next_write++;
      if (model.count_write(packet.msg, bytes))
        completion_expected[clk_edges + 1] = packet.msg;
      if (packet.done())
        active.delete(found);
    end
  endfunction

  function automatic void take_floating(longint unsigned addr);
    floating[addr]--;
    if (floating[addr] == 0)
      floating.delete(addr);
  endfunction

  // Settle unassigned zero-length writes
  function automatic void settle_floating();
    for (int index = active.size() - 1; index >= 0; index--) begin
      while (!active[index].done() && active[index].writes[active[index].next_write].be == 0 &&
             floating.exists(active[index].writes[active[index].next_write].addr)) begin
        take_floating(active[index].writes[active[index].next_write].addr);
        active[index].next_write++;
      end
      if (active[index].done())
        active.delete(index);
    end
  endfunction

  // Wait for clock edges
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Wait for traffic to drain
  task automatic idle_execute();
    int quiet;
    int spent;
    quiet = 0;
    spent = 0;
    while (quiet < 24) begin
      @(negedge clk);
      spent++;
      if (floating.num() > 0)
        settle_floating();
      if (send_queue.size() == 0 && !sending && active.size() == 0 && fill_queue.size() == 0 &&
          completion_expected.num() == 0 && (credit_due.size() == 0 || credit_hold))
        quiet++;
      else
        quiet = 0;
      if (spent > idle_limit) begin
        fail($sformatf("traffic did not drain: %0d packets queued, %0d waiting for writes, %0d fills queued",
                       send_queue.size(), active.size(), fill_queue.size()));
        foreach (active[index])
          $display("  packet %0d msg %0d slot %0d offset %0d length %0d: %0d of %0d writes seen",
                   active[index].id, active[index].msg, active[index].slot, active[index].offset,
                   active[index].length, active[index].next_write, active[index].writes.size());
        send_queue.delete();
        active.delete();
        fill_queue.delete();
        completion_expected.delete();
        break;
      end
    end
    idle_request = 1'b0;
  endtask

  // Build random packets
  function automatic dtu_packet make_packet(int msg, int slot, longint unsigned offset, int length);
    dtu_packet packet;
    packet_count++;
    packet = new(packet_count, msg, slot, offset, length);
    foreach (packet.payload[index])
      packet.payload[index] = 8'(rand32());
    return packet;
  endfunction

  function automatic dtu_packet send(int msg, int slot, longint unsigned offset, int length);
    dtu_packet packet;
    packet = make_packet(msg, slot, offset, length);
    send_queue.push_back(packet);
    return packet;
  endfunction

  // Cover a whole message
  function automatic void send_message(int msg, int slot, int low, int high);
    longint total;
    longint position;
    int     length;
    total = total_bytes(model.slots[slot]);
    position = 0;
    while (position < total) begin
      length = rand_range(low, high);
      if (position + length > total)
        length = int'(total - position);
      void'(send(msg, slot, position, length));
      position += length;
    end
  endfunction

  // Callers hand long waits to server processes, because Verilator inlines a timed task at every call.
  bit ahb_request;
  bit idle_request;
  bit fills_request;
  int idle_limit;

  initial begin
    ahb_request = 1'b0;
    forever begin
      wait (ahb_request);
      ahb_execute();
    end
  end

  initial begin
    idle_request = 1'b0;
    forever begin
      wait (idle_request);
      idle_execute();
    end
  end

  initial begin
    fills_request = 1'b0;
    forever begin
      wait (fills_request);
      fills_execute();
    end
  end

  task automatic ahb_run();
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic wait_idle(int limit = 20000);
    idle_limit = limit;
    idle_request = 1'b1;
    wait (!idle_request);
  endtask

  task automatic wait_fills();
    fills_request = 1'b1;
    wait (!fills_request);
  endtask

  // Run pipelined AHB-Lite transfers
  task automatic ahb_execute();
    int data_phase;
    int next;
    bit ready;
    bit error_first;

    data_phase = -1;
    next = 0;
    error_first = 1'b0;
    ahb_busy = 1'b1;
    ahb_aborted = 1'b0;

    while (next < ahb_list.size() || data_phase >= 0) begin
      if (ahb_start_now)
        ahb_start_now = 1'b0;
      else
        @(negedge hclk);

      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        break;
      end

      // sample the data phase
      other_active = 1'b0;
      other_ready = 1'b1;
      if (data_phase >= 0 && !ahb_list[data_phase].select) begin
        other_active = 1'b1;
        other_ready = ahb_list[data_phase].waits >= ahb_list[data_phase].other_waits;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("hreadyout low or hresp high during another slave's data phase");
      end
      ready = other_active ? other_ready : (ahb_hreadyout === 1'b1);

      if (data_phase >= 0 && ahb_list[data_phase].select) begin
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          if (error_first)
            fail("ERROR response longer than two cycles");
          error_first = 1'b1;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          if (!error_first)
            fail($sformatf("one-cycle ERROR response at address %h", ahb_list[data_phase].addr));
        end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0) begin
          if (error_first)
            fail("ERROR response not completed in its second cycle");
        end else if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
          fail("hreadyout or hresp unknown");
        end
        if ((ahb_list[data_phase].trans == TRANS_IDLE || ahb_list[data_phase].trans == TRANS_BUSY) &&
            (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("IDLE or BUSY transfer not given a zero-wait OKAY");
      end

      if (data_phase >= 0) begin
        if (ready) begin
          ahb_list[data_phase].rdata = ahb_hrdata;
          ahb_list[data_phase].error = ahb_list[data_phase].select && ahb_hresp === 1'b1;
          ahb_list[data_phase].done = 1'b1;
          error_first = 1'b0;
        end else begin
          ahb_list[data_phase].waits++;
          if (ahb_list[data_phase].waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB-Lite transfer to %h stalled", ahb_list[data_phase].addr));
            ahb_aborted = 1'b1;
            break;
          end
        end
        ahb_hwdata = ahb_list[data_phase].wdata;
      end

      // drive the address phase
      if (next < ahb_list.size()) begin
        ahb_hsel = ahb_list[next].select;
        ahb_htrans = ahb_list[next].trans;
        ahb_hwrite = ahb_list[next].write;
        ahb_haddr = ahb_list[next].addr;
        ahb_hsize = ahb_list[next].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'(rand32());
        ahb_hsize = 3'd2;
      end
      if (ready) begin
        if (next < ahb_list.size()) begin
          data_phase = next;
          next++;
        end else begin
          data_phase = -1;
        end
      end
    end

    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    other_active = 1'b0;
    ahb_done_edge = hclk_edges;
    ahb_busy = 1'b0;
    ahb_request = 1'b0;
  endtask

  // Check one register access
  bit        access_request;
  bit        access_write;
  bit [11:0] access_addr;
  bit [31:0] access_wdata;
  bit [2:0]  access_size;
  bit        access_check;
  bit        access_error;
  bit [31:0] access_rdata;

  initial begin
    access_request = 1'b0;
    forever begin
      wait (access_request);
      access_execute();
    end
  end

  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2,
                            bit check = 1'b1);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_size = size;
    access_check = check;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic access_execute();
    bit        expect_error;
    bit [31:0] expect_data;
    ahb_list.delete();
    ahb_list.push_back(model.transfer(access_write, access_addr, access_wdata, access_size));
    expect_error = model.expected_error(access_write, access_addr, access_wdata, access_size);
    expect_data = model.expected_read(access_addr);
    ahb_execute();
    access_error = ahb_list[0].error || ahb_aborted;
    access_rdata = ahb_list[0].rdata;
    if (access_check) begin
      if (ahb_aborted)
        fail($sformatf("AHB-Lite access to %h aborted", access_addr));
      else
        model.judge_access(ahb_list[0], expect_error, expect_data);
      report_model_messages();
    end
    access_request = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] wdata);
    reg_access(1'b1, addr, wdata);
  endtask

  task automatic reg_read(bit [11:0] addr);
    reg_access(1'b0, addr);
  endtask

  task automatic raw_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit error, output bit [31:0] rdata);
    reg_access(write, addr, wdata, 3'd2, 1'b0);
    error = access_error;
    rdata = access_rdata;
  endtask

  // Pass on model failures
  function automatic void report_model_messages();
    while (model.messages.size() > 0)
      fail(model.messages.pop_front());
  endfunction

  // Program slots and messages
  task automatic stage_slot(int slot, slot_t value);
    reg_write(12'h100 + 12'(32 * slot), {16'(value.b0), 4'b0, 12'(value.c0)});
    reg_write(12'h104 + 12'(32 * slot), {16'(value.b1), 4'b0, 12'(value.c1)});
    reg_write(12'h108 + 12'(32 * slot), {16'(value.b2), 4'b0, 12'(value.c2)});
    reg_write(12'h10C + 12'(32 * slot), 32'(value.s0));
    reg_write(12'h110 + 12'(32 * slot), 32'(value.s1));
    reg_write(12'h114 + 12'(32 * slot), 32'(value.s2));
  endtask

  task automatic program_slot(int slot, slot_t value);
    stage_slot(slot, value);
    reg_write(12'h118 + 12'(32 * slot), rand32());
  endtask

  task automatic set_message(int msg, longint unsigned base, longint unsigned bytes);
    reg_write(12'h400 + 12'(16 * msg), base[31:0]);
    reg_write(12'h404 + 12'(16 * msg), {16'b0, base[47:32]});
    reg_write(12'h408 + 12'(16 * msg), bytes[31:0]);
  endtask

  task automatic set_interval(int value);
    reg_write(12'h004, 32'(value));
  endtask

  // Fill a slot's used entries
  function automatic void queue_slot_fills(int slot);
    longint total;
    total = total_bytes(model.slots[slot]);
    for (int entry = 0; entry < model.entries && (longint'(entry) << model.interval) < total; entry++)
      fill_queue.push_back(model.make_fill(slot, entry));
  endfunction

  task automatic fills_execute();
    int spent;
    spent = 0;
    while (fill_queue.size() > 0 || fill_credits < FILL_DEPTH) begin
      @(negedge clk);
      spent++;
      if (spent > 4000) begin
        fail($sformatf("fill credits did not return: %0d of %0d held, %0d fills queued", fill_credits, FILL_DEPTH,
                       fill_queue.size()));
        fill_queue.delete();
        break;
      end
    end
    wait_clk(24);
    fills_request = 1'b0;
  endtask

  task automatic fill_slots(int count);
    for (int slot = 0; slot < count; slot++)
      queue_slot_fills(slot);
    wait_fills();
  endtask

  // Compare and clear error registers
  task automatic check_errors(bit clear = 1'b1);
    reg_read(12'h008);
    reg_read(12'h00C);
    if (clear && model.error_flags != 0)
      reg_write(12'h008, {25'b0, model.error_flags, 1'b0});
  endtask

  // Set host credit behaviour
  task automatic set_host(int depth, int delay_max);
    host_depth = depth;
    credit_delay_max = delay_max;
  endtask

  // Count credits the block holds. With returns held, it must issue exactly that many writes.
  task automatic probe_credits(int msg, int slot, longint unsigned offset);
    longint previous;
    int held;
    dtu_packet packet;
    credit_hold = 1'b1;
    previous = writes_seen;
    held = host_depth < CREDIT_LIMIT ? host_depth : CREDIT_LIMIT;
    packet = send(msg, slot, offset, 64 * (host_depth + 4));
    wait_clk(200);
    if (writes_seen - previous != held)
      fail($sformatf("block issued %0d writes with %0d credits held", writes_seen - previous, held));
    credit_hold = 1'b0;
    wait_idle();
  endtask

  // Apply and release resets
  function automatic void flush_core();
    send_queue.delete();
    active.delete();
    sending = 1'b0;
    completion_expected.delete();
    floating.delete();
    fill_queue.delete();
    fill_credits = 0;
    credit_due.delete();
    credits_given = 0;
    credits_held = 0;
    writes_seen = 0;
    pl_valid = 1'b0;
    ck_valid = 1'b0;
    hw_credit = 1'b0;
    model.reset_core();
  endfunction

  function automatic void release_core();
    rst_n = 1'b1;
    release_edge = clk_edges;
    for (int credit = 0; credit < host_depth; credit++)
      credit_due.push_back(release_edge + 7);
  endfunction

  task automatic core_reset(real low_ns);
    rst_n = 1'b0;
    flush_core();
    #(low_ns);
    release_core();
  endtask

  task automatic fabric_reset_hold(int cycles);
    hresetn = 1'b0;
    model.clear_staging();
    wait (hresetn_low_edges >= cycles);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    bit error;
    bit [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      raw_access(1'b0, 12'h010, 0, error, value);
      if (!error && value[0] === 1'b1)
        return;
    end
    fail("CORE_STATUS never showed the core ready");
  endtask

  // Reset both domains at power-up
  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_checks = 1'b0;
    reset_checks = 1'b0;
    flush_core();
    #(32.0 * period_ns);
    wait (hresetn_low_edges >= 10);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    #(0.3 * period_ns);
    release_core();
    core_checks = 1'b1;
    wait_core_ready();
    reset_checks = 1'b1;

    begin
      bit error;
      bit [31:0] value;
      raw_access(1'b0, 12'h000, 0, error, value);
      if (error || value !== (32'h0D70_0001 | (32'(NUM_SLOTS) << 16)))
        fail($sformatf("ID register reads %h, expected %0d slots", value, NUM_SLOTS));
      note($sformatf("ID %h, %0d slots, %0d entries a slot", value, model.num_slots, model.entries));
    end
  endtask

  // Give the verdict
  task automatic finish_run(bit check_flags = 1'b1);
    wait_idle();
    if (active.size() != 0)
      fail($sformatf("%0d packets still wait for writes", active.size()));
    if (floating.num() != 0)
      fail($sformatf("%0d zero-length writes went to no packet", floating.num()));
    if (fill_credits != FILL_DEPTH)
      fail($sformatf("%0d fill credits held at the end, expected %0d", fill_credits, FILL_DEPTH));
    if (check_flags)
      check_errors(1'b0);
    note($sformatf("%0d packets, %0d host writes, %0d fills, worst latency %0d + seek steps over %0d packets",
                   packet_count, writes_seen, fills_sent, latency_worst, latency_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Draw a random datatype
  function automatic slot_t random_slot(int max_count, int max_length);
    slot_t value;
    value.programmed = 1'b1;
    value.c0 = rand_range(1, max_count + 2);
    value.c1 = rand_range(1, max_count);
    value.c2 = rand_range(1, max_count);
    value.b0 = rand_range(1, max_length);
    value.b1 = rand_range(0, 3) == 0 ? 0 : rand_range(1, max_length);
    value.b2 = rand_range(0, 3) == 0 ? 0 : rand_range(1, max_length);
    if (value.c0 == 1) begin
      if (value.b1 == 0)
        value.b1 = rand_range(1, max_length);
      if (value.b2 == 0)
        value.b2 = rand_range(1, max_length);
    end
    value.s0 = rand_range(-2 * max_length, 2 * max_length);
    value.s1 = rand_range(-20000, 20000);
    value.s2 = rand_range(-400000, 400000);
    return value;
  endfunction

  function automatic int interval_for(longint total);
    int value;
    value = 6;
    while ((longint'(model.entries) << value) < total)
      value++;
    return value;
  endfunction

  // Send random messages
  task automatic random_phase(int messages, int packets);
    longint largest;
    int     slot_of[32];
    int     chosen[$];
    int     msg;
    int     offset;
    int     length;
    longint total;
    int     slots_used;

    // keep to three slots so that messages share them
    slots_used = model.num_slots > 3 ? 3 : model.num_slots;
    largest = 0;
    for (int slot = 0; slot < slots_used; slot++) begin
      slot_t value;
      value = random_slot(5, 180);
      program_slot(slot, value);
      if (total_bytes(value) > largest)
        largest = total_bytes(value);
    end
    set_interval(interval_for(largest) + rand_range(0, 1));
    fill_slots(slots_used);

    for (int index = 0; index < messages; index++) begin
      msg = rand_range(0, 31);
      chosen.push_back(msg);
      slot_of[msg] = rand_range(0, slots_used - 1);
      set_message(msg, rand48(), rand_range(0, 2) == 0 ? 0 : total_bytes(model.slots[slot_of[msg]]));
    end

    for (int index = 0; index < packets; index++) begin
      msg = chosen[rand_range(0, chosen.size() - 1)];
      total = total_bytes(model.slots[slot_of[msg]]);
      if (rand_range(0, 4) == 0) begin
        send_message(msg, slot_of[msg], 1, 300);
      end else begin
        offset = rand_range(0, int'(total - 1));
        length = rand_range(1, total - offset > 4096 ? 4096 : int'(total - offset));
        if (rand_range(0, 3) == 0)
          length = rand_range(1, 70);
        if (offset + length > total)
          length = int'(total - offset);
        void'(send(msg, slot_of[msg], offset, length));
      end
    end
  endtask

  // Run the workload
  task automatic run_workload();
    slot_t     value;
    int        packets;
    real       gbps;

    set_host(32, 0);
    value = make_slot(5, 4, 64, 192, 128, 256, 256, 2048, 16384);
    program_slot(0, value);
    set_interval(13);
    packets = 56;
    set_message(0, 48'h0010_0000_0000, 64'(packets) * 4096);
    fill_slots(1);
    note($sformatf("datatype of %0d bytes, %0d entries of 8 KiB, %0d packets of 4 KiB",
                   total_bytes(value), (total_bytes(value) + 8191) / 8192, packets));

    first_write_edge = -1;
    for (int index = 0; index < packets; index++)
      void'(send(0, 0, 64'(index) * 4096, 4096));
    wait (first_write_edge >= 0);
    window_start = first_write_edge + 256;
    window_end = window_start + 2560;
    note($sformatf("first host write at clk edge %0d, window from %0d to %0d", first_write_edge, window_start,
                   window_end));
    wait_idle();

    gbps = real'(window_bytes) / (real'(window_end - window_start) * period_ns);
    $display("FIGURE host_write_gbps %0.2f", gbps);
    note($sformatf("window: %0d writes, %0d enabled bytes over %0d cycles", window_writes, window_bytes,
                   window_end - window_start));
    if (window_bytes != 64 * (window_end - window_start))
      fail($sformatf("host port not busy with full writes in every cycle of the window: %0d of %0d bytes",
                     window_bytes, 64 * (window_end - window_start)));
  endtask

  task automatic run_random();
    for (int phase = 0; phase < 3; phase++) begin
      set_host(rand_range(1, 24), rand_range(0, 8));
      beat_gap_pct = rand_range(0, 30);
      packet_gap = rand_range(0, 3);
      random_phase(10, 60);
      note($sformatf("phase %0d: %0d packets queued, host depth %0d", phase, send_queue.size(), host_depth));
      wait_idle(60000);
      check_errors();
      if (phase == 1) begin
        note("core reset between phases");
        core_reset(16.0 * period_ns);
        wait_core_ready();
      end
    end
  endtask

  task automatic run_ckpt_skip();
    slot_t value;
    longint total;
    int    boundaries[$];
    int    msg;

    set_host(16, 0);
    program_slot(0, make_slot(5, 4, 6, 40, 24, 56, 64, 512, 4096));
    program_slot(1, make_slot(8, 8, 8, 16, 8, 24, -32, 300, -5000));
    set_interval(12);
    set_message(1, 48'h0000_2000_0000, 0);
    set_message(2, 48'h0000_7000_0040, 0);
    fill_slots(2);

    for (int slot = 0; slot < 2; slot++) begin
      value = model.slots[slot];
      total = total_bytes(value);
      msg = slot + 1;
      boundaries.delete();

      // list block starts
      begin
        longint position;
        position = 0;
        for (int idx2 = 0; idx2 < value.c2; idx2++)
          for (int idx1 = 0; idx1 < value.c1; idx1++)
            for (int idx0 = 0; idx0 < value.c0; idx0++) begin
              boundaries.push_back(int'(position));
              position += block_length(value, idx0, idx1);
            end
      end

      note($sformatf("slot %0d: %0d bytes, %0d blocks", slot, total, boundaries.size()));
      foreach (boundaries[index]) begin
        int start;
        bit row_start;
        start = boundaries[index];
        row_start = (index % value.c0) == 0;
        if (!row_start && rand_range(0, 2) != 0)
          continue;
        for (int delta = -1; delta <= 1; delta++) begin
          dtu_packet packet;
          int length;
          if (start + delta < 0 || start + delta >= total)
            continue;
          length = rand_range(1, 3) == 1 ? rand_range(100, 400) : rand_range(1, 40);
          if (start + delta + length > total)
            length = int'(total - start - delta);
          packet = send(msg, slot, start + delta, length);
          packet.check_latency = 1'b1;
          wait_idle();
        end
      end
    end
  endtask

  task automatic run_zero_length();
    set_host(12, 2);
    program_slot(0, make_slot(4, 3, 2, 64, 0, 32, 80, 1000, 5000));
    program_slot(1, make_slot(3, 2, 3, 50, 20, 0, -60, 400, 3000));
    program_slot(2, make_slot(2, 2, 2, 65, 0, 0, 130, -700, 9000));
    program_slot(3, make_slot(70, 1, 1, 64, 64, 64, 65, 0, 0));
    set_interval(7);
    for (int slot = 0; slot < 4; slot++)
      set_message(slot, 48'h0000_0100_0000 * (slot + 1) + 48'(17 * slot), total_bytes(model.slots[slot]));
    fill_slots(4);

    // sweep write lengths
    note("blocks of 64 bytes on a stride of 65");
    send_message(3, 3, 64, 64);
    send_message(3, 3, 1, 200);
    wait_idle();

    // end and start at zero blocks
    for (int slot = 0; slot < 3; slot++) begin
      slot_t value;
      longint position;
      value = model.slots[slot];
      note($sformatf("slot %0d: zero tails b1 %0d b2 %0d", slot, value.b1, value.b2));
      send_message(slot, slot, 1, 90);
      position = 0;
      for (int idx2 = 0; idx2 < value.c2; idx2++)
        for (int idx1 = 0; idx1 < value.c1; idx1++)
          for (int idx0 = 0; idx0 < value.c0; idx0++) begin
            if (block_length(value, idx0, idx1) == 0) begin
              void'(send(slot, slot, position - 1, 1));
              void'(send(slot, slot, position - 5, 5));
              if (position < total_bytes(value)) begin
                void'(send(slot, slot, position, 3));
                void'(send(slot, slot, position - 2, 4));
              end
            end
            position += block_length(value, idx0, idx1);
          end
      wait_idle();
    end

    // run past a zero block at the end
    note("packet past the end of a datatype that ends in a zero-length block");
    void'(send(2, 2, total_bytes(model.slots[2]) - 5, 30));
    wait_idle();
    check_errors();

    for (int bytes = 0; bytes <= 64; bytes++)
      if (!length_seen[bytes])
        fail($sformatf("no host write of %0d bytes was seen", bytes));
  endtask

  // Stream fills into cleared entries while packets look up slot 2
  // Packets of one to four beats move the lookups through every phase of
  // the link's fill pairs. A handler that loses a fill leaves the link
  // sending single fills from then on, so this runs first after a reset.
  task automatic stream_fills();
    note("fills streaming against packet lookups");
    packet_gap = 14;
    for (int round = 0; round < 2; round++) begin
      set_interval(8);
      for (int slot = 0; slot < 2; slot++)
        queue_slot_fills(slot);
      wait_clk(2 * round);
      for (int index = 0; index < 8; index++)
        void'(send(0, 2, (longint'(4 + index % 4) << model.interval) + rand_range(0, 3), 64 * (index % 4) + 1));
      wait_idle();
      for (int slot = 0; slot < 2; slot++)
        for (longint position = 0; position < total_bytes(model.slots[slot]); position += 1 << model.interval) begin
          longint room;
          room = total_bytes(model.slots[slot]) - position;
          void'(send(0, slot, position + rand_range(0, room > 200 ? 200 : int'(room) - 1), 1));
        end
      wait_idle();
    end
    packet_gap = 0;
    check_errors();
  endtask

  task automatic run_credits_fills();

    set_host(3, 0);
    program_slot(0, make_slot(6, 3, 4, 100, 40, 90, 128, 1024, 8192));
    program_slot(1, make_slot(2, 5, 5, 64, 64, 64, 64, 256, 2048));
    set_interval(8);
    set_message(0, 48'h0000_4000_0000, 0);
    set_message(1, 48'h0000_5000_0000, 0);
    fill_slots(2);

    // slow and withhold credits
    note("host depth 1 with slow returns");
    set_host(1, 12);
    core_reset(16.0 * period_ns);
    wait_core_ready();
    program_slot(0, make_slot(6, 3, 4, 100, 40, 90, 128, 1024, 8192));
    program_slot(1, make_slot(2, 5, 5, 64, 64, 64, 64, 256, 2048));
    set_interval(8);
    set_message(0, 48'h0000_4000_0000, 0);
    set_message(1, 48'h0000_5000_0000, 0);
    fill_slots(2);
    stream_fills();
    send_message(0, 0, 20, 300);
    wait_idle();
    probe_credits(1, 1, 0);

    note("credits withheld for 400 cycles");
    set_host(1, 0);
    credit_hold = 1'b1;
    send_message(1, 1, 64, 512);
    wait_clk(400);
    credit_hold = 1'b0;
    wait_idle();

    // refill used entries during traffic
    note("fills back to back during traffic");
    credit_delay_max = 3;
    send_message(0, 0, 50, 700);
    send_message(1, 1, 30, 300);
    for (int round = 0; round < 6; round++) begin
      queue_slot_fills(0);
      queue_slot_fills(1);
    end
    wait_idle();
    if (model.num_slots > 2) begin
      program_slot(2, make_slot(3, 3, 3, 33, 17, 9, 40, 200, 900));
      set_message(2, 48'h0000_6000_0000, total_bytes(model.slots[2]));
      send_message(0, 0, 50, 700);
      queue_slot_fills(2);
      wait_idle();
      wait_fills();
      send_message(2, 2, 1, 60);
      wait_idle();
    end

    // collide a fill and packet
    note("fill and packet on one entry");
    for (int round = 0; round < 20; round++) begin
      int entry;
      entry = rand_range(0, int'((total_bytes(model.slots[0]) - 1) >> model.interval));
      fill_queue.push_back(model.make_fill(0, entry));
      void'(send(0, 0, (longint'(entry) << model.interval) + rand_range(0, 3), rand_range(1, 100)));
      wait_clk(rand_range(0, 4));
    end
    wait_idle();

    // Clear each entry right after its own fill, while the fill register of
    // every handler still holds its index, and read it on the last handler,
    // which is the only one free while the others hold blocked packets.
    note("every entry read after a clear that follows its fill");
    for (int slot = 3; slot < model.num_slots; slot++)
      program_slot(slot, make_slot(2, 2, 2, 64, 32, 16, 64, 256, 1024));
    credit_hold = 1'b1;
    for (int handler = 0; handler < NUM_HANDLERS - 1; handler++)
      void'(send(0, 0, 0, 2048));
    while (send_queue.size() > 0 || sending)
      @(negedge clk);
    for (int slot = 0; slot < model.num_slots; slot++)
      for (int entry = 0; entry < model.entries; entry++) begin
        fill_queue.push_back(model.make_fill(slot, entry));
        wait_clk(12);
        set_interval(model.interval);
        void'(send(1, slot, (longint'(entry) << model.interval) + rand_range(0, 255), 1));
        wait_clk(14);
      end
    credit_hold = 1'b0;
    wait_idle();
    check_errors();
    queue_slot_fills(1);
    wait_fills();

    note("probe of credits after traffic");
    set_host(1, 0);
    probe_credits(1, 1, 0);
  endtask

  // Return a host depth of 4,096, one credit more than the block can count
  task automatic run_host_depth();
    slot_t     value;
    longint    total;
    dtu_packet packets[8];
    int        lengths[8] = '{64, 4096, 65, 1000, 2048, 127, 3000, 4032};
    longint    previous;
    longint    last;
    int        held;
    int        quiet;

    note("host depth 4096 from a core reset");
    set_host(4096, 3);
    core_reset(16.0 * period_ns);
    wait_core_ready();
    value = make_slot(64, 64, 2, 64, 64, 64, 128, 8192, 524288);
    program_slot(0, value);
    total = total_bytes(value);
    set_interval(interval_for(total));
    set_message(2, 48'h0000_7000_0000, 0);
    fill_slots(1);

    // wait for the last credit of the depth
    wait_idle();
    note($sformatf("%0d credits returned, the block counts %0d of them", credits_given, credits_held));

    // send eight packets to the idle block
    previous = writes_seen;
    foreach (packets[index])
      packets[index] = send(2, 0, rand_range(0, int'(total) - lengths[index]), lengths[index]);
    wait_idle();
    foreach (packets[index])
      if (packets[index].writes.size() == 0 || !packets[index].done())
        fail($sformatf("packet %0d of %0d bytes: %0d of %0d writes seen, hw_valid %b pl_ready %b", packets[index].id,
                       lengths[index], packets[index].next_write, packets[index].writes.size(), hw_valid, pl_ready));
    note($sformatf("eight packets: %0d host writes", writes_seen - previous));

    // The block holds 4,095 credits at most, so with returns held it must stop after exactly that many writes.
    note("returns held for 65 packets of 4096 bytes");
    held = host_depth < CREDIT_LIMIT ? host_depth : CREDIT_LIMIT;
    credit_hold = 1'b1;
    previous = writes_seen;
    for (int index = 0; index < 65; index++)
      void'(send(2, 0, 64'(index) * 4096, 4096));
    quiet = 0;
    for (int cycle = 0; cycle < 8000 && quiet < 200; cycle++) begin
      last = writes_seen;
      @(negedge clk);
      quiet = (writes_seen == last) ? quiet + 1 : 0;
    end
    if (writes_seen - previous != held)
      fail($sformatf("block issued %0d writes with returns held, expected %0d", writes_seen - previous, held));
    else
      note($sformatf("block stopped after %0d writes", held));
    credit_hold = 1'b0;
    wait_idle();
    check_errors();
  endtask

  task automatic run_errors();
    slot_t value;
    slot_t good;
    dtu_packet packet;
    bit [127:0] word;
    int bad_intervals[4] = '{0, 5, 25, 31};

    set_host(8, 1);
    good = make_slot(4, 3, 2, 48, 16, 32, 64, 512, 4096);
    program_slot(0, good);
    program_slot(1, make_slot(3, 2, 2, 100, 50, 70, 128, 1024, -8192));
    set_interval(6);
    set_message(3, 48'h0000_3000_0000, 0);
    set_message(4, 48'h0000_3100_0000, 0);
    fill_slots(1);
    fill_queue.push_back(model.make_fill(1, 0));
    fill_queue.push_back(model.make_fill(1, 1));
    wait_fills();

    note("code 1: unprogrammed slot");
    void'(send(3, model.num_slots > 2 ? 2 : 1, 0, 10));
    wait_idle();
    check_errors();
    void'(send(4, 0, 0, 30));
    if (model.num_slots < 8) begin
      void'(send(4, 7, 0, 10));
      wait_idle();
      check_errors();
    end

    note("code 2: entry beyond the table");
    void'(send(3, 0, longint'(model.entries) << model.interval, 8));
    wait_idle();
    check_errors();
    void'(send(3, 0, 100, 20));

    note("code 3: entry not valid");
    void'(send(4, 1, 2 << model.interval, 8));
    wait_idle();
    check_errors();
    void'(send(4, 1, 64, 64));
    stale_indices();
    lone_entries(good);

    note("code 4: bytes beyond the datatype");
    void'(send(3, 0, total_bytes(good) - 10, 30));
    wait_idle();
    check_errors();
    void'(send(3, 0, total_bytes(good) + 3, 4));
    wait_idle();
    check_errors();
    void'(send(3, 0, 0, 64));

    // Cross two planes before the end, so that the last-plane flag comes from a stepped plane index.
    program_slot(3, make_slot(2, 2, 6, 16, 8, 24, 32, 200, 1000));
    queue_slot_fills(3);
    wait_fills();
    void'(send(3, 3, 64 + 5, 250));
    void'(send(3, 3, 3 * 64, 3 * 64 + 10));
    wait_idle();
    check_errors();

    note("code 5: refused fills");
    word = model.make_fill(0, 0);
    word[123:116] = 8'(model.entries);
    fill_queue.push_back(word);
    wait_fills();
    check_errors();
    if (model.num_slots < 8) begin
      word = model.make_fill(0, 1);
      word[126:124] = 3'(model.num_slots);
      fill_queue.push_back(word);
      wait_fills();
      check_errors();
    end
    void'(send(3, 0, 0, 200));

    note("code 6: length and beats disagree");
    packet = make_packet(4, 0, 10, 100);
    packet.set_beats(1, 64);
    foreach (packet.payload[index])
      packet.payload[index] = 8'(rand32());
    send_queue.push_back(packet);
    wait_idle();
    check_errors();
    packet = make_packet(3, 0, 20, 10);
    packet.set_beats(2, 5);
    foreach (packet.payload[index])
      packet.payload[index] = 8'(rand32());
    send_queue.push_back(packet);
    wait_idle();
    check_errors();
    packet = make_packet(3, 0, 150, 90);
    packet.last_bytes = 20;
    send_queue.push_back(packet);
    wait_idle();
    check_errors();

    // Send 66 beats for a 900-byte header, so that the beats past the 64th must not overwrite the packet's start.
    packet = make_packet(4, 0, 40, 900);
    packet.set_beats(66, 64);
    foreach (packet.payload[index])
      packet.payload[index] = 8'(rand32());
    send_queue.push_back(packet);
    wait_idle();
    check_errors();
    void'(send(4, 0, 0, 128));
    wait_idle();

    note("refused commits");
    for (int rule = 0; rule < 6; rule++) begin
      value = make_slot(3, 2, 2, 40, 10, 20, 64, 256, 1024);
      case (rule)
        0: value.c0 = 0;
        1: value.c1 = 0;
        2: value.c2 = 0;
        3: value.b0 = 0;
        4: begin value.c0 = 1; value.b1 = 0; end
        default: begin value.c0 = 1; value.b2 = 0; end
      endcase
      program_slot(0, value);
      void'(send(3, 0, rand_range(0, 300), rand_range(1, 100)));
      wait_idle();
    end

    note("interval out of range");
    foreach (bad_intervals[index]) begin
      reg_write(12'h004, 32'(bad_intervals[index]));
      reg_read(12'h004);
      void'(send(3, 0, rand_range(0, 300), rand_range(1, 100)));
      wait_idle();
    end
    check_errors();

    note("entry flags cleared by a commit and by INTERVAL");
    program_slot(1, make_slot(3, 2, 2, 100, 50, 70, 128, 1024, -8192));
    void'(send(4, 1, 64, 64));
    wait_idle();
    check_errors();
    fill_queue.push_back(model.make_fill(1, 0));
    wait_fills();
    void'(send(4, 1, 10, 64));
    wait_idle();
    set_interval(6);
    void'(send(3, 0, 0, 10));
    wait_idle();
    check_errors();
    fill_slots(1);
    void'(send(3, 0, 0, 10));
    wait_idle();

    sweep_table();
    commit_after_fill();

    queue_slot_fills(0);
    wait_fills();
    check_handlers_free(3, 0, 2048);
  endtask

  // Fill entries of slot 1 with an index not below its count
  // Each level gets its count, the count plus one, bit 11 alone and all
  // ones, in entries 3 to 14. The offsets follow from the indices, as an
  // entry of a larger old descriptor would hold them.
  task automatic stale_indices();
    slot_t  value;
    entry_t state;
    int     entry;
    int     count;
    int     index;

    note("code 3: entry index not below its count");
    value = model.slots[1];
    for (int level = 0; level < 3; level++)
      for (int variant = 0; variant < 4; variant++) begin
        entry = 3 + 4 * level + variant;
        state = state_at(value, longint'(entry) << model.interval);
        count = (level == 0) ? value.c0 : (level == 1) ? value.c1 : value.c2;
        case (variant)
          0: index = count;
          1: index = count + 1;
          2: index = 2048;
          default: index = 4095;
        endcase
        case (level)
          0: state.idx0 = index;
          1: state.idx1 = index;
          default: state.idx2 = index;
        endcase
        state.row_off = longint'(state.idx2) * value.s2 + longint'(state.idx1) * value.s1;
        state.block_off = state.row_off + longint'(state.idx0) * value.s0;
        fill_queue.push_back(model.fill_word(1, entry, state));
      end
    wait_fills();

    // read each entry with its own message
    for (int level = 0; level < 3; level++)
      for (int variant = 0; variant < 4; variant++) begin
        dtu_packet packet;
        entry = 3 + 4 * level + variant;
        packet = send(8 + 4 * level + variant, 1, (longint'(entry) << model.interval) + rand_range(0, 63),
                      rand_range(1, 40));
        wait_idle();
        if (packet.error != 3)
          fail($sformatf("stale entry %0d: model predicts code %0d, not 3", entry, packet.error));
        check_errors();
      end

    // Refill entry 3 from the slot, and fill entry 16, whose indices are all one below their counts.
    note("good entries after the stale ones");
    fill_queue.push_back(model.make_fill(1, 3));
    fill_queue.push_back(model.make_fill(1, 16));
    wait_fills();
    void'(send(4, 1, (3 << model.interval) + 5, 60));
    wait_idle();
    void'(send(4, 1, 16 << model.interval, int'(total_bytes(value)) - (16 << model.interval)));
    wait_idle();
    check_errors();
  endtask

  // Fill one entry of a cleared slot and read its neighbours
  // Every entry of slot 0 is filled before the clearing commit, so that each
  // neighbour holds an in-range state and only its flag can give code 3. An
  // entry never filled can hold indices of 4095 (from a start of all ones),
  // which give code 3 whatever its flag. Entry 22 and its complement take
  // every index bit once as 0 and once as 1. A mutant of entry 22's fill
  // match had survived the table sweep.
  task automatic lone_entries(slot_t restore);
    slot_t     wide;
    dtu_packet packet;
    longint    previous;
    int        lone[2];

    note("code 3: neighbours of a lone filled entry");
    wide = make_slot(8, 8, 4, 40, 24, 56, 64, 512, 4096);
    program_slot(0, wide);
    queue_slot_fills(0);
    wait_fills();

    lone[0] = 22;
    lone[1] = (model.entries - 1) ^ 22;
    foreach (lone[pick]) begin
      // clear the flags and fill one entry
      program_slot(0, wide);
      fill_queue.push_back(model.make_fill(0, lone[pick]));
      wait_fills();
      note($sformatf("entry %0d filled alone", lone[pick]));

      // read each neighbour one index bit away
      for (int flip = 1; flip < model.entries; flip <<= 1) begin
        previous = writes_seen;
        packet = send(4, 0, (longint'(lone[pick] ^ flip) << model.interval) + rand_range(0, 63), rand_range(1, 40));
        wait_idle();
        if (packet.error != 3)
          fail($sformatf("entry %0d beside lone entry %0d: model predicts code %0d, not 3", lone[pick] ^ flip,
                         lone[pick], packet.error));
        if (writes_seen != previous)
          fail($sformatf("entry %0d beside lone entry %0d: %0d host writes, expected none", lone[pick] ^ flip,
                         lone[pick], writes_seen - previous));
        check_errors();
      end

      // read the filled entry
      packet = send(4, 0, (longint'(lone[pick]) << model.interval) + rand_range(0, 63), rand_range(1, 40));
      wait_idle();
      if (packet.error != 0 || packet.writes.size() == 0)
        fail($sformatf("lone entry %0d: model predicts code %0d and %0d writes", lone[pick], packet.error,
                       packet.writes.size()));
      check_errors();
    end

    // restore slot 0 for the checks that follow
    program_slot(0, restore);
    queue_slot_fills(0);
    wait_fills();
  endtask

  // Probe every entry of the table, one packet at a time
  task automatic probe_table();
    packet_gap = 14;
    for (int slot = 0; slot < model.num_slots; slot++)
      for (int entry = 0; entry < model.entries; entry++)
        void'(send(3, slot, (longint'(entry) << model.interval) + rand_range(0, 63), 1));
    wait_idle();
    packet_gap = 0;
    check_errors();
  endtask

  // Check the flag of every table entry
  // The first pass fills the entries whose bit 1 is clear, so that each
  // entry differs from its neighbour two away. The two commit passes clear
  // the slots of odd and then of even parity, so that every slot number
  // differs in each bit from one cleared and one kept slot.
  task automatic sweep_table();
    note("flags of every table entry");
    for (int slot = 0; slot < model.num_slots; slot++)
      program_slot(slot, make_slot(8, 8, 1, 40, 24, 56, 64 + slot, 512 - 8 * slot, 0));
    set_interval(6);

    for (int slot = 0; slot < model.num_slots; slot++)
      for (int entry = 0; entry < model.entries; entry += 4) begin
        fill_queue.push_back(model.make_fill(slot, entry));
        fill_queue.push_back(model.make_fill(slot, entry + 1));
      end
    wait_fills();
    probe_table();

    for (int slot = 0; slot < model.num_slots; slot++)
      for (int entry = 2; entry < model.entries; entry += 4) begin
        fill_queue.push_back(model.make_fill(slot, entry));
        fill_queue.push_back(model.make_fill(slot, entry + 1));
      end
    wait_fills();
    for (int slot = 0; slot < model.num_slots; slot++)
      if ($countones(slot) % 2 == 1)
        program_slot(slot, model.slots[slot]);
    probe_table();

    for (int slot = 0; slot < model.num_slots; slot++)
      if ($countones(slot) % 2 == 1)
        queue_slot_fills(slot);
    wait_fills();
    for (int slot = 0; slot < model.num_slots; slot++)
      if ($countones(slot) % 2 == 0)
        program_slot(slot, model.slots[slot]);
    probe_table();
  endtask

  // Read every entry on the last handler after a commit that follows its fill
  // The fill register of every handler still holds the entry's index when the
  // commit clears the slot's flags, and the probe is the only packet that a
  // free handler can take while blockers with host credits held occupy the
  // other seven. A flag that comes back after the clear lets the probe walk.
  task automatic commit_after_fill();
    dtu_packet packet;
    int        wait_cycles;

    note("every entry read on the last handler after a commit that follows its fill");
    queue_slot_fills(0);
    wait_fills();
    credit_hold = 1'b1;
    for (int handler = 0; handler < NUM_HANDLERS - 1; handler++)
      void'(send(3, 0, 0, 2048));
    while (send_queue.size() > 0 || sending)
      @(negedge clk);
    wait_clk(8);

    for (int slot = 0; slot < model.num_slots; slot++) begin
      for (int entry = 0; entry < model.entries; entry++) begin
        fill_queue.push_back(model.make_fill(slot, entry));
        wait_clk(12);

        // commit the slot again with the descriptor still staged
        reg_write(12'h118 + 12'(32 * slot), rand32());
        packet = send(4, slot, (longint'(entry) << model.interval) + rand_range(0, 63), rand_range(1, 40));
        wait_cycles = 0;
        while ((send_queue.size() > 0 || sending) && wait_cycles < 200) begin
          @(negedge clk);
          wait_cycles++;
        end
        if (send_queue.size() > 0 || sending) begin
          fail($sformatf("probe of slot %0d entry %0d not taken: the last handler is still busy", slot, entry));
          break;
        end
        if (packet.error != 3)
          fail($sformatf("slot %0d entry %0d after its commit: model predicts code %0d, not 3", slot, entry,
                         packet.error));
        wait_clk(14);
      end
      check_errors();
    end

    credit_hold = 1'b0;
    wait_idle();
    check_errors();
  endtask

  // Check that every handler takes a packet again
  // The write checks cannot see a handler that never finishes a packet
  // without writes, so this occupies all of them with host credits held.
  task automatic check_handlers_free(int msg, int slot, int length);
    int limit;
    credit_hold = 1'b1;
    for (int handler = 0; handler < NUM_HANDLERS; handler++)
      void'(send(msg, slot, 0, length));
    limit = NUM_HANDLERS * ((length + 63) / 64 + 8) + 100;
    for (int cycle = 0; cycle < limit && (send_queue.size() > 0 || sending); cycle++)
      @(negedge clk);
    if (send_queue.size() > 0 || sending)
      fail($sformatf("handlers took only %0d of %0d packets with host credits held", NUM_HANDLERS - 1 - send_queue.size(),
                     NUM_HANDLERS));
    credit_hold = 1'b0;
    wait_idle();
  endtask

  // Fill an entry of the slot_entries datatype
  function automatic bit [127:0] entry_fill(int entry);
    entry_t state;
    state = '{valid: 1'b1, block_off: 64 * entry, row_off: 0, left: 4, idx0: 16 * entry, idx1: 0, idx2: 0};
    return model.fill_word(0, entry, state);
  endfunction

  // Read the byte after the first block of an entry
  task automatic read_entry(int entry);
    dtu_packet       packet;
    longint unsigned address;
    address = 64'h0010_0000 + 64 * entry + 5;
    packet = send(1, 0, 64 * entry + 5, 1);
    wait_idle(600);
    if (packet.error != 0 || packet.writes.size() != 1 || packet.writes[0].addr != address)
      fail($sformatf("entry %0d: model predicts code %0d and %0d writes, not one write at %h", entry, packet.error,
                     packet.writes.size(), 48'(address)));
    else if (packet.done())
      note($sformatf("entry %0d: byte written at %h", entry, 48'(address)));
    check_errors();
  endtask

  // Read entries on both sides of entry 32 of a slot with all its entries filled
  // The datatype packs 4-byte blocks with no gaps, so each host offset equals
  // its packed offset, and entry k of the 64-byte interval holds block 16k.
  task automatic run_slot_entries();
    int        picks[$];
    int        candidates[5];
    int        refused[2];
    dtu_packet packet;

    set_host(16, 0);
    set_interval(6);
    program_slot(0, make_slot(4095, 10, 1, 4, 4, 4, 4, 16380, 0));
    set_message(1, 48'h0000_0010_0000, 0);
    note($sformatf("%0d slots, %0d entries of 64 bytes a slot", model.num_slots, model.entries));

    // fill every entry in order
    for (int entry = 0; entry < model.entries; entry++)
      fill_queue.push_back(entry_fill(entry));
    wait_fills();
    check_errors();

    // read one byte in each of a spread of entries
    candidates = '{0, 31, 32, 3 * model.entries / 4, model.entries - 1};
    foreach (candidates[index])
      if (candidates[index] < model.entries && (picks.size() == 0 || candidates[index] > picks[$]))
        picks.push_back(candidates[index]);
    foreach (picks[index])
      read_entry(picks[index]);

    // refuse fills past the last entry
    refused = '{model.entries, model.entries + 2};
    foreach (refused[index]) begin
      note($sformatf("fill of entry %0d", refused[index]));
      fill_queue.push_back(entry_fill(refused[index]));
      wait_fills();
      check_errors();
    end
    read_entry(0);
    read_entry(model.entries - 1);

    // log code 2 at the first entry past the slot
    packet = send(1, 0, (longint'(model.entries) << 6) + 5, 1);
    wait_idle();
    if (packet.error != 2)
      fail($sformatf("entry %0d: model predicts code %0d, not 2", model.entries, packet.error));
    else
      note($sformatf("entry %0d: code 2", model.entries));
    check_errors();
  endtask

  task automatic run_ahb();
    ahb_xfer_t item;
    int        slot;
    bit [11:0] unmapped[7] = '{12'h014, 12'h0FC, 12'h11C, 12'h40C, 12'h5FC, 12'h600, 12'hFFC};
    bit [11:0] unaligned[5] = '{12'h001, 12'h002, 12'h006, 12'h102, 12'h401};

    note("every register");
    reg_read(12'h000);
    reg_read(12'h010);
    reg_read(12'h004);
    reg_read(12'h008);
    reg_read(12'h00C);
    for (int value = 6; value <= 24; value++) begin
      reg_write(12'h004, value);
      reg_read(12'h004);
    end
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_read(12'h008);
    for (slot = 0; slot < model.num_slots; slot++)
      for (int field = 0; field < 6; field++) begin
        reg_write(12'h100 + 12'(32 * slot + 4 * field), 32'hFFFF_FFFF);
        reg_read(12'h100 + 12'(32 * slot + 4 * field));
        reg_write(12'h100 + 12'(32 * slot + 4 * field), rand32());
        reg_read(12'h100 + 12'(32 * slot + 4 * field));
      end
    for (int msg = 0; msg < 32; msg++)
      for (int field = 0; field < 3; field++) begin
        reg_write(12'h400 + 12'(16 * msg + 4 * field), rand32());
        reg_read(12'h400 + 12'(16 * msg + 4 * field));
      end
    reg_write(12'h404, 32'hFFFF_FFFF);
    reg_read(12'h404);

    note("ERROR responses");
    reg_write(12'h000, 32'h1);
    reg_write(12'h00C, 32'h1);
    reg_write(12'h010, 32'h1);
    foreach (unmapped[index]) begin
      reg_access(1'b0, unmapped[index]);
      reg_access(1'b1, unmapped[index], rand32());
    end
    if (model.num_slots < 8) begin
      reg_access(1'b0, 12'h100 + 12'(32 * model.num_slots));
      reg_access(1'b1, 12'h104 + 12'(32 * model.num_slots), 32'h1);
    end
    foreach (unaligned[index]) begin
      reg_access(1'b0, unaligned[index]);
      reg_access(1'b1, unaligned[index], 32'h8);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_access(1'b0, 12'h000, 0, 3'(size));
      reg_access(1'b0, 12'h004, 0, 3'(size));
      reg_access(1'b1, 12'h104, 32'h5, 3'(size));
      reg_access(1'b1, 12'h408, 32'h5, 3'(size));
    end
    reg_read(12'h104);
    reg_read(12'h408);

    note("IDLE and BUSY");
    ahb_list.delete();
    item = model.transfer(1'b0, 12'h004);
    item.trans = TRANS_IDLE;
    ahb_list.push_back(item);
    item.trans = TRANS_BUSY;
    ahb_list.push_back(item);
    ahb_list.push_back(model.transfer(1'b0, 12'h000));
    item = model.transfer(1'b1, 12'h100, 32'h1234_5678);
    item.trans = TRANS_BUSY;
    ahb_list.push_back(item);
    item.trans = TRANS_IDLE;
    ahb_list.push_back(item);
    ahb_run();
    foreach (ahb_list[index]) begin
      if (ahb_list[index].error || (ahb_list[index].trans != TRANS_NONSEQ && ahb_list[index].waits != 0))
        fail($sformatf("IDLE or BUSY transfer %0d answered with ERROR or a wait state", index));
    end
    reg_read(12'h100);

    note("back-to-back transfers");
    for (int round = 0; round < 30; round++) begin
      bit [11:0] addr[$];
      bit [31:0] data[$];
      bit        write[$];
      int        count;
      count = rand_range(2, 6);
      ahb_list.delete();
      for (int index = 0; index < count; index++) begin
        bit [11:0] chosen;
        case (rand_range(0, 4))
          0: chosen = 12'h100 + 12'(32 * rand_range(0, model.num_slots - 1) + 4 * rand_range(0, 5));
          1: chosen = 12'h400 + 12'(16 * rand_range(0, 31) + 4 * rand_range(0, 2));
          2: chosen = 12'h004;
          3: chosen = 12'h000;
          default: chosen = (index > 0) ? addr[index - 1] : 12'h010;
        endcase
        addr.push_back(chosen);
        write.push_back(rand_range(0, 1) == 1 && chosen != 12'h000 && chosen != 12'h010);
        data.push_back(chosen == 12'h004 ? 32'(rand_range(6, 24)) : rand32());
        item = model.transfer(write[index], chosen, data[index]);
        if (rand_range(0, 5) == 0) begin
          item.select = 1'b0;
          item.other_waits = rand_range(0, 3);
        end
        ahb_list.push_back(item);
      end
      begin
        ahb_xfer_t results[$];
        bit [31:0] expect_data;
        bit        expect_error;
        ahb_run();
        results = ahb_list;
        foreach (results[index]) begin
          if (!results[index].select)
            continue;
          expect_error = model.expected_error(results[index].write, results[index].addr, results[index].wdata, 3'd2);
          expect_data = model.expected_read(results[index].addr);
          model.judge_access(results[index], expect_error, expect_data);
        end
        report_model_messages();
      end
    end

    // send traffic after register tests
    note("traffic after register tests");
    set_host(8, 1);
    program_slot(0, make_slot(3, 3, 3, 70, 30, 50, 100, 800, -6000));
    set_interval(8);
    set_message(9, 48'h0000_0900_0000, total_bytes(model.slots[0]));
    fill_slots(1);
    send_message(9, 0, 1, 200);
    wait_idle();
    check_errors();
  endtask

  // Configure standard traffic
  task automatic configure_traffic();
    program_slot(0, make_slot(6, 3, 4, 100, 40, 90, 128, 1024, 8192));
    program_slot(1, make_slot(3, 4, 3, 64, 0, 64, -96, 640, 4096));
    set_interval(8);
    set_message(5, 48'h0000_0500_0000, total_bytes(model.slots[0]));
    set_message(6, 48'h0000_0600_0040, 0);
    fill_slots(2);
  endtask

  task automatic run_core_reset();
    bit error;
    bit [31:0] value;

    set_host(4, 1);
    configure_traffic();

    // reset in every traffic phase
    for (int delay = 0; delay < 48; delay += 2) begin
      send_message(5, 0, 60, 300);
      void'(send(6, 1, 0, 700));
      queue_slot_fills(1);
      wait_clk(delay);
      #(0.37 * period_ns);
      if (delay % 8 == 0)
        note($sformatf("rst_n %0d cycles into traffic", delay));
      fork
        core_reset(16.0 * period_ns);
        begin
          // access registers during reset
          wait_hclk(2);
          raw_access(1'b0, 12'h004, 0, error, value);
          if (!error)
            fail("INTERVAL read got OKAY while the core was in reset");
          reg_read(12'h100);
          raw_access(1'b0, 12'h010, 0, error, value);
          if (error || value[0] !== 1'b0)
            fail($sformatf("CORE_STATUS reads %h during the core reset", value));
        end
      join
      wait_core_ready();
      reg_read(12'h004);
      reg_read(12'h408 + 12'(16 * 5));
      configure_traffic();
      send_message(5, 0, 60, 300);
      void'(send(6, 1, 100, 500));
      wait_idle();
      if (delay % 16 == 0)
        probe_credits(6, 1, 0);
    end

    // reset during a crossing
    for (int offset = 0; offset < 14; offset++) begin
      bit [31:0] written;
      written = rand32();
      fork
        raw_access(1'b1, 12'h400, written, error, value);
        begin
          @(negedge hclk);
          #(0.13 + offset * period_ns);
          core_reset(16.0 * period_ns);
        end
      join
      wait_core_ready();
      raw_access(1'b0, 12'h400, 0, error, value);
      if (error || (value !== 32'h0 && value !== written))
        fail($sformatf("MSG_BASE_LO reads %h after a core reset %0d cycles into its write of %h", value, offset,
                       written));
      model.base[0][31:0] = value;
    end

    // access right after release
    for (int round = 0; round < 2; round++) begin
      rst_n = 1'b0;
      flush_core();
      #(16.0 * period_ns);
      @(negedge hclk);
      release_core();
      ahb_list.delete();
      ahb_list.push_back(model.transfer(1'b0, round == 0 ? 12'h100 : 12'h004));
      ahb_start_now = 1'b1;
      ahb_run();
      if (round == 0 && (ahb_list[0].error || ahb_list[0].rdata !== model.expected_read(12'h100)))
        fail("staging read in the first cycle after rst_n rose failed");
      if (round == 1 && !ahb_list[0].error && ahb_list[0].rdata !== 32'h0)
        fail($sformatf("INTERVAL read in the first cycle after rst_n rose returned %h", ahb_list[0].rdata));
      wait_core_ready();
    end

    // Raise test_mode inside a reset, which must keep every output in reset.
    note("test_mode raised during rst_n");
    rst_n = 1'b0;
    flush_core();
    wait_clk(4);
    test_mode = 1'b1;
    wait_clk(8);
    test_mode = 1'b0;
    wait_clk(4);
    #(0.3 * period_ns);
    release_core();
    wait_core_ready();

    configure_traffic();
    send_message(5, 0, 60, 300);
    wait_idle();
    probe_credits(6, 1, 0);
  endtask

  task automatic run_fabric_reset();
    bit        error;
    bit [31:0] value;
    bit [31:0] previous;

    set_host(8, 2);
    configure_traffic();

    for (int offset = 0; offset < 10; offset++) begin
      bit [31:0] written;
      written = rand32();
      previous = ~written;
      reg_write(12'h410, previous);
      send_message(5, 0, 60, 300);
      void'(send(6, 1, 0, 700));
      fork
        raw_access(1'b1, 12'h410, written, error, value);
        begin
          @(negedge hclk);
          #(0.41 + offset * hclk_period_ns * 0.5);
          fabric_reset_hold(8);
        end
      join
      if (offset % 3 == 0)
        note($sformatf("hresetn %0d half cycles into a crossing", offset));

      // access right after release
      ahb_list.delete();
      ahb_list.push_back(model.transfer(1'b0, offset % 2 == 0 ? 12'h000 : 12'h004));
      ahb_list.push_back(model.transfer(1'b0, 12'h410));
      ahb_start_now = 1'b1;
      ahb_run();
      if (ahb_list[0].error || ahb_list[0].rdata !== model.expected_read(ahb_list[0].addr))
        fail($sformatf("read of %h in the first hclk cycle after hresetn rose: %s %h", ahb_list[0].addr,
                       ahb_list[0].error ? "ERROR" : "OKAY", ahb_list[0].rdata));
      value = ahb_list[1].rdata;
      if (ahb_list[1].error || (value !== previous && value !== written))
        fail($sformatf("MSG_BASE_LO of message 1 reads %h after hresetn during its write of %h over %h", value,
                       written, previous));
      model.base[1][31:0] = value;

      reg_read(12'h100);
      reg_read(12'h004);
      reg_read(12'h408 + 12'(16 * 5));
      wait_idle();
    end

    // Reset the fabric while the core computes a commit of slot 1. The staged
    // descriptor is the one the slot holds, so the slot is the same whether
    // the commit took effect or not, and only its flags may have been cleared.
    note("hresetn during a slot commit");
    for (int delay = 3; delay < 30; delay += 8) begin
      stage_slot(1, model.slots[1]);
      fork
        raw_access(1'b1, 12'h118 + 12'(32 * 1), rand32(), error, value);
        begin
          @(negedge hclk);
          #(0.41 + delay * hclk_period_ns);
          fabric_reset_hold(8);
        end
      join
      wait_clk(100);
      void'(model.commit(1, model.slots[1]));
      queue_slot_fills(1);
      wait_fills();
      void'(send(6, 1, rand_range(0, 200), rand_range(100, 700)));
      wait_idle();
    end

    note("traffic after the fabric resets");
    send_message(5, 0, 60, 300);
    wait_idle();
  endtask

  task automatic run_reset_both();
    for (int round = 0; round < 3; round++) begin
      set_host(rand_range(2, 16), rand_range(0, 3));
      configure_traffic();
      send_message(5, 0, 60, 300);
      void'(send(6, 1, 0, 700));
      wait_clk(rand_range(5, 40));
      note($sformatf("both resets, order %0d", round));
      fork
        begin
          if (round == 2)
            #7.0;
          core_reset(16.0 * period_ns);
        end
        begin
          if (round == 1)
            #7.0;
          fabric_reset_hold(8);
        end
      join
      wait_core_ready();
      set_host(rand_range(1, 24), rand_range(0, 6));
      random_phase(8, 30);
      wait_idle(60000);
      check_errors();
    end
  endtask

  // Put every slot on every handler
  // With host credits held, each packet keeps its handler busy, so the next
  // header goes to the next handler. Rotating the slots over the rounds gives
  // each handler each slot, with counts large enough to set the high index bits.
  task automatic sweep_handlers();
    slot_t  value[8];
    int     span[8];
    int     slots;
    longint largest;

    slots = model.num_slots;
    value[0] = make_slot(100, 3, 2, 6, 9, 0, 5, 1500, -4000);
    value[1] = make_slot(2, 200, 3, 40, 24, 56, 64, -2048, 500000);
    value[2] = make_slot(3, 3, 150, 20, 10, 30, 24, 100, 700);
    value[3] = make_slot(4095, 1, 2, 4, 2, 3, -4, 0, 20000);
    value[4] = make_slot(16, 8, 4, 64, 64, 0, 64, 1024, 40000);
    value[5] = make_slot(1, 5, 7, 33, 17, 90, 0, 128, -900);
    value[6] = make_slot(7, 9, 5, 100, 0, 45, -300, 5000, 100000);
    value[7] = make_slot(130, 2, 3, 9, 9, 9, 9, 1170, 2340);
    span = '{700, 1200, 700, 240, 2048, 800, 1500, 1250};

    // program and fill every slot
    set_host(8, 1);
    largest = 0;
    for (int slot = 0; slot < slots; slot++) begin
      value[slot].s0 += rand_range(-2, 2);
      value[slot].s1 += 64 * rand_range(-2, 2);
      program_slot(slot, value[slot]);
      set_message(24 + slot, rand48(), 0);
      if (total_bytes(value[slot]) > largest)
        largest = total_bytes(value[slot]);
    end
    set_interval(interval_for(largest));
    fill_slots(slots);
    note($sformatf("%0d slots on %0d handlers, interval %0d", slots, NUM_HANDLERS, model.interval));

    // rotate the slots over the handlers
    for (int round = 0; round < NUM_HANDLERS; round++) begin
      credit_hold = 1'b1;
      for (int index = 0; index < NUM_HANDLERS; index++) begin
        int     slot;
        int     length;
        longint total;
        slot = (index + round) % slots;
        total = total_bytes(model.slots[slot]);
        length = (span[slot] < total) ? span[slot] : int'(total);
        void'(send(24 + slot, slot, rand_range(0, int'(total - length)), length));
      end
      while (send_queue.size() > 0 || sending)
        @(negedge clk);
      wait_clk(8);
      credit_hold = 1'b0;
      wait_idle();
    end
    check_errors();

    // Commit slot 5 again after a fill, so that every handler's fill register
    // still holds the index of an entry whose flag the commit cleared. A probe
    // of that entry lands on each handler in turn, between blockers on slot 4.
    note("probe of a cleared entry on every handler");
    fill_queue.push_back(model.make_fill(5, 0));
    wait_fills();
    program_slot(5, model.slots[5]);
    credit_hold = 1'b1;
    for (int handler = 0; handler < NUM_HANDLERS; handler++) begin
      void'(send(29, 5, rand_range(0, 30), rand_range(1, 20)));
      wait_clk(16);
      if (handler < NUM_HANDLERS - 1) begin
        void'(send(28, 4, 0, 2048));
        while (send_queue.size() > 0 || sending)
          @(negedge clk);
      end
    end
    wait_clk(8);
    credit_hold = 1'b0;
    wait_idle();
    check_errors();
  endtask

  task automatic run_review();
    slot_t value;
    dtu_packet packet;
    dtu_packet old_packet;

    set_host(24, 0);
    program_slot(0, make_slot(4, 3, 3, 60, 20, 44, 80, 700, 5000));
    program_slot(1, make_slot(8, 8, 8, 64, 64, 64, 64, 1024, 16384));
    set_interval(12);
    fill_slots(2);

    note("several messages on one slot with different bases");
    for (int msg = 1; msg <= 3; msg++)
      set_message(msg, 48'h0000_1000_0000 * msg + 48'(40 * msg), total_bytes(model.slots[0]));
    for (int msg = 1; msg <= 3; msg++)
      send_message(msg, 0, 1, 150);
    begin
      dtu_packet mixed[$];
      mixed = send_queue;
      mixed.shuffle();
      send_queue = mixed;
    end
    wait_idle();

    note("one-beat packets of different messages back to back");
    for (int msg = 10; msg <= 16; msg++) begin
      set_message(msg, 48'h0000_2000_0000 + 48'h100_0000 * msg, 0);
      void'(send(msg, 1, 4096 * (msg - 10), 4096));
    end
    for (int msg = 17; msg <= 31; msg++) begin
      int length;
      length = rand_range(1, 64);
      set_message(msg, 48'h0000_3000_0000 + 48'h1000 * msg + 48'(rand_range(0, 63)), length);
      packet = make_packet(msg, 1, rand_range(0, 30000), length);
      send_queue.push_back(packet);
    end
    wait_idle();

    note("two handlers writing one host address");
    if (model.num_slots > 2) begin
      program_slot(2, make_slot(16, 4, 1, 48, 48, 48, 0, 0, 0));
      fill_slots(3);
      set_message(7, 48'h0000_4000_0000, 0);
      set_message(8, 48'h0000_4000_0000, 0);
      for (int round = 0; round < 6; round++) begin
        void'(send(7, 2, rand_range(0, 1000), rand_range(100, 2000)));
        void'(send(8, 2, rand_range(0, 1000), rand_range(100, 2000)));
      end
      wait_idle();
    end

    note("slot committed again while its packets are in flight");
    set_message(9, 48'h0000_5000_0000, 0);
    old_packet = send(9, 0, 0, total_bytes(model.slots[0]) > 4096 ? 4096 : int'(total_bytes(model.slots[0])));
    while (old_packet.writes.size() == 0 && old_packet.error == 0)
      @(negedge clk);
    wait_clk(12);
    value = make_slot(5, 2, 2, 30, 10, 70, -40, 300, 2000);
    program_slot(0, value);
    fill_slots(1);
    void'(send(9, 0, 0, int'(total_bytes(value))));
    wait_idle();

    note("counts 2, 2, 1 and lengths 8, 3, 1");
    value = make_slot(2, 2, 1, 8, 3, 1, 100, 1000, 0);
    program_slot(0, value);
    fill_slots(1);
    set_message(20, 48'h0000_6000_0000, 20);
    packet = send(20, 0, 0, 20);
    wait_idle();
    if (packet.writes.size() != 4 || packet.writes[0].bytes != 8 || packet.writes[1].bytes != 3 ||
        packet.writes[2].bytes != 8 || packet.writes[3].bytes != 1)
      fail("the 20-byte datatype did not give blocks of 8, 3, 8 and 1 bytes");
    set_message(20, 48'h0000_6000_0000, 0);
    for (int first = 0; first < 20; first++)
      for (int length = 1; first + length <= 20; length++)
        void'(send(20, 0, first, length));
    wait_idle();

    note("MSG_BYTES write clears the byte counter");
    set_message(21, 48'h0000_6100_0000, 20);
    void'(send(21, 0, 0, 12));
    wait_idle();
    reg_write(12'h408 + 12'(16 * 21), 20);
    void'(send(21, 0, 12, 8));
    wait_idle();
    void'(send(21, 0, 0, 12));
    wait_idle();

    sweep_handlers();
  endtask

  // Select and start the run
  initial begin
    errors = 0;
    packet_count = 0;
    beat_gap_pct = 0;
    packet_gap = 0;
    gap_left = 0;
    payload_hold = 1'b0;
    sending = 1'b0;
    current_beat = 0;
    host_depth = 16;
    credit_delay_max = 0;
    credit_hold = 1'b0;
    credit_auto = 1'b1;
    credits_given = 0;
    credits_held = 0;
    writes_seen = 0;
    length_seen = '0;
    latency_worst = 0;
    latency_checked = 0;
    window_start = 64'h7FFF_FFFF_FFFF_FFFF;
    window_end = 0;
    window_bytes = 0;
    window_writes = 0;
    first_write_edge = -1;
    fill_credits = 0;
    fill_hold = 1'b0;
    fills_sent = 0;
    ahb_busy = 1'b0;
    ahb_done_edge = 0;
    ahb_aborted = 1'b0;
    ahb_start_now = 1'b0;
    other_active = 1'b0;
    other_ready = 1'b1;
    core_checks = 1'b0;
    reset_checks = 1'b0;
    hresetn_low_edges = 0;
    release_edge = 0;
    watchdog_ns = 0.0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    pl_valid = 1'b0;
    pl_data = '0;
    pl_hdr = '0;
    pl_first = 1'b0;
    pl_last = 1'b0;
    pl_bytes = 7'd1;
    ck_valid = 1'b0;
    ck_data = '0;
    hw_credit = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    hclk_period_ns = 2.5;
    case (test_name)
      "random": hclk_phase_ns = seed == 1 ? 0.61 : 1.07;
      "core_reset": hclk_phase_ns = 0.29;
      "fabric_reset": hclk_phase_ns = 1.13;
      "reset_both": hclk_phase_ns = 0.83;
      default: hclk_phase_ns = 0.37;
    endcase
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20);
    foreach (test_name[index])
      rng_state = rng_state * 64'd6364136223846793005 + 64'(test_name[index]);
    model = new(NUM_SLOTS);
    watchdog_ns = 100000.0 * period_ns;

    $display("run %s seed %0d: clk %0.3f ns, hclk %0.3f ns from %0.2f ns", test_name, seed, period_ns,
             hclk_period_ns, hclk_phase_ns);
    power_up();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "ckpt_skip": run_ckpt_skip();
      "zero_len": run_zero_length();
      "credits_fills": begin
        run_credits_fills();
        run_host_depth();
      end
      "host_depth": run_host_depth();
      "slot_entries": run_slot_entries();
      "errors": run_errors();
      "ahb": run_ahb();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_both": run_reset_both();
      "review": run_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
