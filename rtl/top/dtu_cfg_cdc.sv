// Register access crossing
module dtu_cfg_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         launch,
  input  logic         abort,
  input  logic [9:0]   launch_addr,
  input  logic         launch_write,
  input  logic [31:0]  launch_wdata,
  input  logic [179:0] launch_slot,
  output logic         idle,
  output logic         done,
  output logic         done_error,
  output logic [31:0]  done_rdata,
  output logic         core_ready,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         access_valid,
  output logic [9:0]   access_addr,
  output logic         access_write,
  output logic [31:0]  access_wdata,
  output logic [179:0] access_slot,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [31:0]  access_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic        hclk_rst;
  logic        core_rst;
  logic        request;
  logic        ack_sync;
  logic        held_clk;
  logic        request_sync;
  core_state_t core_state;
  logic        dropped;
  logic        ack;
  logic        response_clk;

  assign hclk_rst = !hresetn;
  assign core_rst = !core_rst_n;

  // raise and drop the request
  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (abort || ack_sync) begin
      request <= 1'b0;
    end
  end

  // The held address and data take no reset and their gate is not opened
  // by hresetn, so a fabric reset cannot change them while the core reads.
  dtu_clock_gate u_held_gate (
    .clk     (hclk),
    .enable  (launch),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    access_addr <= launch_addr;
    access_write <= launch_write;
    access_wdata <= launch_wdata;
    access_slot <= launch_slot;
  end

  // synchronize the acknowledge into hclk
  dtu_sync #(
    .WIDTH  (1),
    .RESYNC (0)
  ) u_ack_sync (
    .clk     (hclk),
    .clear_n (hresetn),
    .rst     (hclk_rst),
    .d       (ack),
    .q       (ack_sync)
  );

  // The resync stages keep running through hresetn, so the flag is valid
  // for an access in the first hclk cycle after the fabric reset.
  dtu_sync #(
    .WIDTH  (1),
    .RESYNC (1)
  ) u_ready_sync (
    .clk     (hclk),
    .clear_n (rst_n),
    .rst     (1'b0),
    .d       (core_rst_n),
    .q       (core_ready)
  );

  assign idle = !request && !ack_sync;
  assign done = request && ack_sync;

  // synchronize the request into clk
  dtu_sync #(
    .WIDTH  (1),
    .RESYNC (1)
  ) u_request_sync (
    .clk     (clk),
    .clear_n (hresetn),
    .rst     (core_rst),
    .d       (request),
    .q       (request_sync)
  );

  assign access_valid = core_state == CORE_IDLE && request_sync;

  // A request that falls while the core is busy was dropped by hresetn.
  // It gets no acknowledge, and a new request is taken from idle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      dropped <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_BUSY;
            dropped <= 1'b0;
          end
        end
        CORE_BUSY: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (access_done) begin
            if (dropped || !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the response
  dtu_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (access_done),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    done_error <= access_error;
    done_rdata <= access_rdata;
  end

endmodule
