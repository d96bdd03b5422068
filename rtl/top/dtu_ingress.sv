// Payload ingress and dispatch
module dtu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pl_valid,
  input  logic [511:0] pl_data,
  input  logic [127:0] pl_hdr,
  input  logic         pl_first,
  input  logic         pl_last,
  input  logic [6:0]   pl_bytes,
  output logic         pl_ready,
  input  logic [7:0]   pkt_done,
  input  logic         base_write,
  input  logic         base_high,
  input  logic [4:0]   base_msg,
  input  logic [31:0]  base_value,
  input  logic [4:0]   base_read_msg,
  output logic [47:0]  base_read_value,
  output logic [7:0]   disp_valid,
  output logic         disp_first,
  output logic         disp_last,
  output logic [511:0] disp_data,
  output logic [4:0]   disp_msg,
  output logic [2:0]   disp_slot,
  output logic [31:0]  disp_offset,
  output logic [12:0]  disp_length,
  output logic [47:0]  disp_base,
  output logic         length_error,
  output logic [4:0]   length_error_msg
);

  logic         port_valid;
  logic         port_ready;
  logic         port_first;
  logic         port_last;
  logic [6:0]   port_bytes;
  logic [511:0] port_data;
  logic [4:0]   port_msg;
  logic [2:0]   port_slot;
  logic [31:0]  port_offset;
  logic [12:0]  port_length;
  logic         port_clk;
  logic         port_take;
  logic         port_start;
  logic         pin_take;
  logic         pin_start;
  logic         open_q;
  logic         open_port;
  logic         open_pin;
  logic [7:0]   free;
  logic [3:0]   free_count;
  logic         enough;
  logic         ready_q;
  logic [7:0]   next_handler;
  logic [7:0]   current;
  logic [7:0]   target;
  logic [31:0]  base_lo [32];
  logic [15:0]  base_hi [32];
  logic         disp_clk;
  logic         header_clk;
  logic [6:0]   beats;
  logic [6:0]   beats_before;
  logic [12:0]  expect_length;
  logic [4:0]   expect_msg;
  logic [12:0]  length_now;
  logic [4:0]   msg_now;
  logic [12:0]  received;
  logic         mismatch;

  // register the ports
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= pl_valid;
      port_ready <= ready_q;
    end
  end

  dtu_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (pl_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_first <= pl_first;
    port_last <= pl_last;
    port_bytes <= pl_bytes;
    port_data <= pl_data;
    port_msg <= pl_hdr[4:0];
    port_slot <= pl_hdr[10:8];
    port_offset <= pl_hdr[63:32];
    port_length <= pl_hdr[76:64];
  end

  assign port_take = port_valid && port_ready;
  assign port_start = port_take && port_first;

  // The beat in the port register and the beat on the pins can each open
  // a packet before the next cycle, so the ready flop counts both. Only
  // pl_valid, pl_first and pl_last reach it from the pins, which keeps
  // pl_ready high inside a packet and low only before a first beat.
  assign pin_take = pl_valid && ready_q;
  assign pin_start = pin_take && pl_first;
  assign open_port = port_take ? !port_last : open_q;
  assign open_pin = pin_take ? !pl_last : open_port;

  always_comb begin
    free_count = '0;
    for (int h = 0; h < 8; h++) begin
      free_count = free_count + 4'(free[h]);
    end
  end

  assign enough = free_count > 4'(port_start) + 4'(pin_start);

  // pick the lowest free handler
  always_comb begin
    next_handler = '0;
    for (int h = 7; h >= 0; h--) begin
      if (free[h]) begin
        next_handler = 8'b1 << h;
      end
    end
  end

  assign target = port_first ? next_handler : current;

  // track free handlers and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      current <= '0;
      open_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      free <= (free & ~(port_start ? next_handler : 8'b0)) | pkt_done;
      if (port_start) begin
        current <= next_handler;
      end
      open_q <= open_port;
      ready_q <= open_pin || enough;
    end
  end

  assign pl_ready = ready_q && rst_n;

  // hold the message bases
  for (genvar m = 0; m < 32; m++) begin : g_base
    logic [31:0] lo;
    logic [15:0] hi;
    logic        lo_clk;
    logic        hi_clk;

    dtu_clock_gate u_lo_gate (
      .clk     (clk),
      .enable  (base_write && !base_high && base_msg == 5'(m)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (lo_clk)
    );

    always_ff @(posedge lo_clk) begin
      if (rst) begin
        lo <= '0;
      end else begin
        lo <= base_value;
      end
    end

    dtu_clock_gate u_hi_gate (
      .clk     (clk),
      .enable  (base_write && base_high && base_msg == 5'(m)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (hi_clk)
    );

    always_ff @(posedge hi_clk) begin
      if (rst) begin
        hi <= '0;
      end else begin
        hi <= base_value[15:0];
      end
    end

    assign base_lo[m] = lo;
    assign base_hi[m] = hi;
  end

  assign base_read_value = {base_hi[base_read_msg], base_lo[base_read_msg]};

  // register the dispatch
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= port_take ? target : 8'b0;
    end
  end

  dtu_clock_gate u_disp_gate (
    .clk     (clk),
    .enable  (port_take),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_first <= port_first;
    disp_last <= port_last;
    disp_data <= port_data;
  end

  dtu_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (port_start),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    disp_msg <= port_msg;
    disp_slot <= port_slot;
    disp_offset <= port_offset;
    disp_length <= port_length;
    disp_base <= {base_hi[port_msg], base_lo[port_msg]};
  end

  // compare received bytes with the header length
  assign beats_before = port_first ? 7'd0 : beats;
  assign length_now = port_first ? port_length : expect_length;
  assign msg_now = port_first ? port_msg : expect_msg;
  assign received = {beats_before[5:0], 6'b0} + 13'(port_bytes);
  assign mismatch = beats_before[6] || received != length_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= '0;
      expect_length <= '0;
      expect_msg <= '0;
      length_error <= 1'b0;
      length_error_msg <= '0;
    end else begin
      if (port_take) begin
        beats <= beats_before[6] ? beats_before : beats_before + 7'd1;
        expect_length <= length_now;
        expect_msg <= msg_now;
      end
      length_error <= port_take && port_last && mismatch;
      if (port_take && port_last) begin
        length_error_msg <= msg_now;
      end
    end
  end

endmodule
