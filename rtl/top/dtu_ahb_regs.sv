// AHB-Lite register slave
module dtu_ahb_regs #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         core_ready,
  input  logic         xfer_idle,
  input  logic         xfer_done,
  input  logic         xfer_error,
  input  logic [31:0]  xfer_rdata,
  output logic         xfer_launch,
  output logic         xfer_abort,
  output logic [9:0]   xfer_addr,
  output logic         xfer_write,
  output logic [31:0]  xfer_wdata,
  output logic [179:0] xfer_slot
);

  localparam logic [31:0] ID_VALUE = 32'h0D70_0001 | (32'(NUM_SLOTS) << 16);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ERROR,
    BUS_LAUNCH,
    BUS_WAIT
  } bus_state_t;

  logic         hclk_rst;
  logic         start;
  logic [2:0]   slot;
  logic [2:0]   slot_reg;
  logic         slot_in_range;
  logic         is_id;
  logic         is_interval;
  logic         is_err_flags;
  logic         is_err_last;
  logic         is_status;
  logic         is_stage;
  logic         is_commit;
  logic         is_msg;
  logic         mapped;
  logic         read_only;
  logic         core_access;
  logic         refused;
  logic [31:0]  local_data;
  bus_state_t   state;
  logic [9:0]   data_word;
  logic         data_write;
  logic         stage_pending;
  logic [2:0]   stage_slot;
  logic [2:0]   stage_reg;
  logic [27:0]  level [NUM_SLOTS][3];
  logic [31:0]  stride [NUM_SLOTS][3];

  assign hclk_rst = !hresetn;

  // decode the address phase
  assign start = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign slot = ahb_haddr[7:5];
  assign slot_reg = ahb_haddr[4:2];
  assign slot_in_range = {1'b0, slot} < 4'(NUM_SLOTS);
  assign is_id = ahb_haddr[11:2] == 10'h000;
  assign is_interval = ahb_haddr[11:2] == 10'h001;
  assign is_err_flags = ahb_haddr[11:2] == 10'h002;
  assign is_err_last = ahb_haddr[11:2] == 10'h003;
  assign is_status = ahb_haddr[11:2] == 10'h004;
  assign is_stage = ahb_haddr[11:8] == 4'h1 && slot_in_range && slot_reg <= 3'd5;
  assign is_commit = ahb_haddr[11:8] == 4'h1 && slot_in_range && slot_reg == 3'd6;
  assign is_msg = ahb_haddr[11:9] == 3'b010 && ahb_haddr[3:2] != 2'd3;
  assign mapped = is_id || is_interval || is_err_flags || is_err_last || is_status || is_stage || is_commit || is_msg;
  assign read_only = is_id || is_err_last || is_status;
  assign core_access = is_interval || is_err_flags || is_err_last || is_msg || (is_commit && ahb_hwrite);
  assign refused = ahb_hsize != 3'd2
                || ahb_haddr[1:0] != 2'd0
                || !mapped
                || (ahb_hwrite && read_only)
                || (core_access && !core_ready);

  // Local read data. A staging write still in its data phase is forwarded
  // from hwdata, because the register takes it only at the end of this cycle.
  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end
    if (is_status) begin
      local_data[0] = core_ready;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int k = 0; k < 3; k++) begin
        if (is_stage && slot == 3'(s) && slot_reg == 3'(k)) begin
          local_data = {level[s][k][27:12], 4'b0, level[s][k][11:0]};
        end
        if (is_stage && slot == 3'(s) && slot_reg == 3'(k + 3)) begin
          local_data = stride[s][k];
        end
      end
    end
    if (is_stage && stage_pending && stage_slot == slot && stage_reg == slot_reg) begin
      local_data = ahb_hwdata;
      if (slot_reg < 3'd3) begin
        local_data[15:12] = 4'b0;
      end
    end
  end

  // track the transfer and drive the response
  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      state <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      data_word <= '0;
      data_write <= 1'b0;
      stage_pending <= 1'b0;
      stage_slot <= '0;
      stage_reg <= '0;
    end else begin
      stage_pending <= 1'b0;
      case (state)
        BUS_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (start) begin
            data_word <= ahb_haddr[11:2];
            data_write <= ahb_hwrite;
            if (refused) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= BUS_ERROR;
            end else if (core_access) begin
              ahb_hreadyout <= 1'b0;
              state <= BUS_LAUNCH;
            end else if (ahb_hwrite) begin
              stage_pending <= is_stage;
              stage_slot <= slot;
              stage_reg <= slot_reg;
            end else begin
              ahb_hrdata <= local_data;
            end
          end
        end
        BUS_ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
          state <= BUS_IDLE;
        end
        BUS_LAUNCH: begin
          if (!core_ready) begin
            ahb_hresp <= 1'b1;
            state <= BUS_ERROR;
          end else if (xfer_idle) begin
            state <= BUS_WAIT;
          end
        end
        default: begin
          if (!core_ready) begin
            ahb_hresp <= 1'b1;
            state <= BUS_ERROR;
          end else if (xfer_done) begin
            if (xfer_error) begin
              ahb_hresp <= 1'b1;
              state <= BUS_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= data_write ? 32'd0 : xfer_rdata;
              state <= BUS_IDLE;
            end
          end
        end
      endcase
    end
  end

  // hold the slot staging registers
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    for (genvar k = 0; k < 3; k++) begin : g_level
      logic [27:0] level_q;
      logic [31:0] stride_q;
      logic        level_clk;
      logic        stride_clk;

      dtu_clock_gate u_level_gate (
        .clk     (hclk),
        .enable  (stage_pending && stage_slot == 3'(s) && stage_reg == 3'(k)),
        .rst     (hclk_rst),
        .scan_en (scan_en),
        .gclk    (level_clk)
      );

      always_ff @(posedge level_clk) begin
        if (hclk_rst) begin
          level_q <= '0;
        end else begin
          level_q <= {ahb_hwdata[31:16], ahb_hwdata[11:0]};
        end
      end

      dtu_clock_gate u_stride_gate (
        .clk     (hclk),
        .enable  (stage_pending && stage_slot == 3'(s) && stage_reg == 3'(k + 3)),
        .rst     (hclk_rst),
        .scan_en (scan_en),
        .gclk    (stride_clk)
      );

      always_ff @(posedge stride_clk) begin
        if (hclk_rst) begin
          stride_q <= '0;
        end else begin
          stride_q <= ahb_hwdata;
        end
      end

      assign level[s][k] = level_q;
      assign stride[s][k] = stride_q;
    end
  end

  // pass the request to the crossing
  assign xfer_launch = state == BUS_LAUNCH && core_ready && xfer_idle;
  assign xfer_abort = state == BUS_WAIT && !core_ready;
  assign xfer_addr = data_word;
  assign xfer_write = data_write;
  assign xfer_wdata = ahb_hwdata;

  always_comb begin
    xfer_slot = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (data_word[5:3] == 3'(s)) begin
        xfer_slot = {stride[s][2], stride[s][1], stride[s][0], level[s][2], level[s][1], level[s][0]};
      end
    end
  end

endmodule
