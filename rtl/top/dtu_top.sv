// Bouar-DTU top level
module dtu_top #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         pl_valid,
  input  logic [511:0] pl_data,
  input  logic [127:0] pl_hdr,
  input  logic         pl_first,
  input  logic         pl_last,
  input  logic [6:0]   pl_bytes,
  output logic         pl_ready,
  input  logic         ck_valid,
  input  logic [127:0] ck_data,
  output logic         ck_credit,
  output logic         hw_valid,
  output logic [47:0]  hw_addr,
  output logic [511:0] hw_data,
  output logic [63:0]  hw_be,
  input  logic         hw_credit,
  output logic         cpl_valid,
  output logic [4:0]   cpl_msg,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  logic              core_rst_n;
  logic              core_rst;
  logic [7:0]        disp_valid;
  logic              disp_first;
  logic              disp_last;
  logic [511:0]      disp_data;
  logic [4:0]        disp_msg;
  logic [2:0]        disp_slot;
  logic [31:0]       disp_offset;
  logic [12:0]       disp_length;
  logic [47:0]       disp_base;
  logic              length_error;
  logic [4:0]        length_error_msg;
  logic              base_write;
  logic              base_high;
  logic [4:0]        base_msg;
  logic [31:0]       base_value;
  logic [47:0]       base_read_value;
  logic              target_write;
  logic [4:0]        target_msg;
  logic [31:0]       target_value;
  logic [31:0]       target_read_value;
  logic              fill_valid;
  logic [126:0]      fill_data;
  logic              refuse;
  logic              cfg_valid;
  logic [2:0]        cfg_slot;
  logic [3:0]        cfg_field;
  logic [47:0]       cfg_value;
  logic [7:0]        pkt_valid;
  logic [7:0]        pkt_first;
  logic [7:0]        pkt_last;
  logic [7:0][511:0] pkt_data;
  logic [7:0][4:0]   pkt_msg;
  logic [7:0][2:0]   pkt_slot;
  logic [7:0][31:0]  pkt_offset;
  logic [7:0][12:0]  pkt_length;
  logic [7:0][47:0]  pkt_base;
  logic [7:0]        pkt_done;
  logic [7:0]        handler_fill_valid;
  logic [7:0][127:0] handler_fill_data;
  logic [7:0]        fill_done;
  logic [7:0]        handler_cfg_valid;
  logic [7:0][2:0]   handler_cfg_slot;
  logic [7:0][3:0]   handler_cfg_field;
  logic [7:0][47:0]  handler_cfg_value;
  logic [7:0]        req_valid;
  logic [7:0]        req_ready;
  logic [7:0][47:0]  req_addr;
  logic [7:0][511:0] req_data;
  logic [7:0][63:0]  req_be;
  logic [7:0][4:0]   req_msg;
  logic [7:0][628:0] request;
  logic [7:0]        err_valid;
  logic [7:0][2:0]   err_code;
  logic [7:0][4:0]   err_msg;
  logic              col3_valid;
  logic [628:0]      col3_data;
  logic              col3_ready;
  logic              col2_valid;
  logic [628:0]      col2_data;
  logic              col2_ready;
  logic              col1_valid;
  logic [628:0]      col1_data;
  logic              col1_ready;
  logic              hub_valid;
  logic [628:0]      hub_data;
  logic              hub_ready;
  logic              write_valid;
  logic [4:0]        write_msg;
  logic [6:0]        write_bytes;
  logic              core_ready;
  logic              xfer_idle;
  logic              xfer_done;
  logic              xfer_error;
  logic [31:0]       xfer_rdata;
  logic              xfer_launch;
  logic              xfer_abort;
  logic [9:0]        xfer_addr;
  logic              xfer_write;
  logic [31:0]       xfer_wdata;
  logic [179:0]      xfer_slot;
  logic              access_valid;
  logic [9:0]        access_addr;
  logic              access_write;
  logic [31:0]       access_wdata;
  logic [179:0]      access_slot;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_rdata;

  // synchronize the core reset
  dtu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign core_rst = !core_rst_n;

  // Tie the top chains low, because the layout stitches them.
  assign scan_out[19:16] = 4'b0;

  // take and dispatch the payload
  dtu_ingress u_ingress (
    .clk              (clk),
    .rst              (core_rst),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pl_valid         (pl_valid),
    .pl_data          (pl_data),
    .pl_hdr           (pl_hdr),
    .pl_first         (pl_first),
    .pl_last          (pl_last),
    .pl_bytes         (pl_bytes),
    .pl_ready         (pl_ready),
    .pkt_done         (pkt_done),
    .base_write       (base_write),
    .base_high        (base_high),
    .base_msg         (base_msg),
    .base_value       (base_value),
    .base_read_msg    (access_addr[6:2]),
    .base_read_value  (base_read_value),
    .disp_valid       (disp_valid),
    .disp_first       (disp_first),
    .disp_last        (disp_last),
    .disp_data        (disp_data),
    .disp_msg         (disp_msg),
    .disp_slot        (disp_slot),
    .disp_offset      (disp_offset),
    .disp_length      (disp_length),
    .disp_base        (disp_base),
    .length_error     (length_error),
    .length_error_msg (length_error_msg)
  );

  // distribute to the handlers
  dtu_dist u_dist (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_first         (disp_first),
    .disp_last          (disp_last),
    .disp_data          (disp_data),
    .disp_msg           (disp_msg),
    .disp_slot          (disp_slot),
    .disp_offset        (disp_offset),
    .disp_length        (disp_length),
    .disp_base          (disp_base),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .cfg_valid          (cfg_valid),
    .cfg_slot           (cfg_slot),
    .cfg_field          (cfg_field),
    .cfg_value          (cfg_value),
    .pkt_valid          (pkt_valid),
    .pkt_first          (pkt_first),
    .pkt_last           (pkt_last),
    .pkt_data           (pkt_data),
    .pkt_msg            (pkt_msg),
    .pkt_slot           (pkt_slot),
    .pkt_offset         (pkt_offset),
    .pkt_length         (pkt_length),
    .pkt_base           (pkt_base),
    .handler_fill_valid (handler_fill_valid),
    .handler_fill_data  (handler_fill_data),
    .handler_cfg_valid  (handler_cfg_valid),
    .handler_cfg_slot   (handler_cfg_slot),
    .handler_cfg_field  (handler_cfg_field),
    .handler_cfg_value  (handler_cfg_value)
  );

  // instantiate the handlers
  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .pkt_valid  (pkt_valid[0]),
    .pkt_first  (pkt_first[0]),
    .pkt_last   (pkt_last[0]),
    .pkt_data   (pkt_data[0]),
    .pkt_msg    (pkt_msg[0]),
    .pkt_slot   (pkt_slot[0]),
    .pkt_offset (pkt_offset[0]),
    .pkt_length (pkt_length[0]),
    .pkt_base   (pkt_base[0]),
    .pkt_done   (pkt_done[0]),
    .fill_valid (handler_fill_valid[0]),
    .fill_data  (handler_fill_data[0]),
    .fill_done  (fill_done[0]),
    .cfg_valid  (handler_cfg_valid[0]),
    .cfg_slot   (handler_cfg_slot[0]),
    .cfg_field  (handler_cfg_field[0]),
    .cfg_value  (handler_cfg_value[0]),
    .req_valid  (req_valid[0]),
    .req_ready  (req_ready[0]),
    .req_addr   (req_addr[0]),
    .req_data   (req_data[0]),
    .req_be     (req_be[0]),
    .req_msg    (req_msg[0]),
    .err_valid  (err_valid[0]),
    .err_code   (err_code[0]),
    .err_msg    (err_msg[0])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .pkt_valid  (pkt_valid[1]),
    .pkt_first  (pkt_first[1]),
    .pkt_last   (pkt_last[1]),
    .pkt_data   (pkt_data[1]),
    .pkt_msg    (pkt_msg[1]),
    .pkt_slot   (pkt_slot[1]),
    .pkt_offset (pkt_offset[1]),
    .pkt_length (pkt_length[1]),
    .pkt_base   (pkt_base[1]),
    .pkt_done   (pkt_done[1]),
    .fill_valid (handler_fill_valid[1]),
    .fill_data  (handler_fill_data[1]),
    .fill_done  (fill_done[1]),
    .cfg_valid  (handler_cfg_valid[1]),
    .cfg_slot   (handler_cfg_slot[1]),
    .cfg_field  (handler_cfg_field[1]),
    .cfg_value  (handler_cfg_value[1]),
    .req_valid  (req_valid[1]),
    .req_ready  (req_ready[1]),
    .req_addr   (req_addr[1]),
    .req_data   (req_data[1]),
    .req_be     (req_be[1]),
    .req_msg    (req_msg[1]),
    .err_valid  (err_valid[1]),
    .err_code   (err_code[1]),
    .err_msg    (err_msg[1])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .pkt_valid  (pkt_valid[2]),
    .pkt_first  (pkt_first[2]),
    .pkt_last   (pkt_last[2]),
    .pkt_data   (pkt_data[2]),
    .pkt_msg    (pkt_msg[2]),
    .pkt_slot   (pkt_slot[2]),
    .pkt_offset (pkt_offset[2]),
    .pkt_length (pkt_length[2]),
    .pkt_base   (pkt_base[2]),
    .pkt_done   (pkt_done[2]),
    .fill_valid (handler_fill_valid[2]),
    .fill_data  (handler_fill_data[2]),
    .fill_done  (fill_done[2]),
    .cfg_valid  (handler_cfg_valid[2]),
    .cfg_slot   (handler_cfg_slot[2]),
    .cfg_field  (handler_cfg_field[2]),
    .cfg_value  (handler_cfg_value[2]),
    .req_valid  (req_valid[2]),
    .req_ready  (req_ready[2]),
    .req_addr   (req_addr[2]),
    .req_data   (req_data[2]),
    .req_be     (req_be[2]),
    .req_msg    (req_msg[2]),
    .err_valid  (err_valid[2]),
    .err_code   (err_code[2]),
    .err_msg    (err_msg[2])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .pkt_valid  (pkt_valid[3]),
    .pkt_first  (pkt_first[3]),
    .pkt_last   (pkt_last[3]),
    .pkt_data   (pkt_data[3]),
    .pkt_msg    (pkt_msg[3]),
    .pkt_slot   (pkt_slot[3]),
    .pkt_offset (pkt_offset[3]),
    .pkt_length (pkt_length[3]),
    .pkt_base   (pkt_base[3]),
    .pkt_done   (pkt_done[3]),
    .fill_valid (handler_fill_valid[3]),
    .fill_data  (handler_fill_data[3]),
    .fill_done  (fill_done[3]),
    .cfg_valid  (handler_cfg_valid[3]),
    .cfg_slot   (handler_cfg_slot[3]),
    .cfg_field  (handler_cfg_field[3]),
    .cfg_value  (handler_cfg_value[3]),
    .req_valid  (req_valid[3]),
    .req_ready  (req_ready[3]),
    .req_addr   (req_addr[3]),
    .req_data   (req_data[3]),
    .req_be     (req_be[3]),
    .req_msg    (req_msg[3]),
    .err_valid  (err_valid[3]),
    .err_code   (err_code[3]),
    .err_msg    (err_msg[3])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .pkt_valid  (pkt_valid[4]),
    .pkt_first  (pkt_first[4]),
    .pkt_last   (pkt_last[4]),
    .pkt_data   (pkt_data[4]),
    .pkt_msg    (pkt_msg[4]),
    .pkt_slot   (pkt_slot[4]),
    .pkt_offset (pkt_offset[4]),
    .pkt_length (pkt_length[4]),
    .pkt_base   (pkt_base[4]),
    .pkt_done   (pkt_done[4]),
    .fill_valid (handler_fill_valid[4]),
    .fill_data  (handler_fill_data[4]),
    .fill_done  (fill_done[4]),
    .cfg_valid  (handler_cfg_valid[4]),
    .cfg_slot   (handler_cfg_slot[4]),
    .cfg_field  (handler_cfg_field[4]),
    .cfg_value  (handler_cfg_value[4]),
    .req_valid  (req_valid[4]),
    .req_ready  (req_ready[4]),
    .req_addr   (req_addr[4]),
    .req_data   (req_data[4]),
    .req_be     (req_be[4]),
    .req_msg    (req_msg[4]),
    .err_valid  (err_valid[4]),
    .err_code   (err_code[4]),
    .err_msg    (err_msg[4])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .pkt_valid  (pkt_valid[5]),
    .pkt_first  (pkt_first[5]),
    .pkt_last   (pkt_last[5]),
    .pkt_data   (pkt_data[5]),
    .pkt_msg    (pkt_msg[5]),
    .pkt_slot   (pkt_slot[5]),
    .pkt_offset (pkt_offset[5]),
    .pkt_length (pkt_length[5]),
    .pkt_base   (pkt_base[5]),
    .pkt_done   (pkt_done[5]),
    .fill_valid (handler_fill_valid[5]),
    .fill_data  (handler_fill_data[5]),
    .fill_done  (fill_done[5]),
    .cfg_valid  (handler_cfg_valid[5]),
    .cfg_slot   (handler_cfg_slot[5]),
    .cfg_field  (handler_cfg_field[5]),
    .cfg_value  (handler_cfg_value[5]),
    .req_valid  (req_valid[5]),
    .req_ready  (req_ready[5]),
    .req_addr   (req_addr[5]),
    .req_data   (req_data[5]),
    .req_be     (req_be[5]),
    .req_msg    (req_msg[5]),
    .err_valid  (err_valid[5]),
    .err_code   (err_code[5]),
    .err_msg    (err_msg[5])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .pkt_valid  (pkt_valid[6]),
    .pkt_first  (pkt_first[6]),
    .pkt_last   (pkt_last[6]),
    .pkt_data   (pkt_data[6]),
    .pkt_msg    (pkt_msg[6]),
    .pkt_slot   (pkt_slot[6]),
    .pkt_offset (pkt_offset[6]),
    .pkt_length (pkt_length[6]),
    .pkt_base   (pkt_base[6]),
    .pkt_done   (pkt_done[6]),
    .fill_valid (handler_fill_valid[6]),
    .fill_data  (handler_fill_data[6]),
    .fill_done  (fill_done[6]),
    .cfg_valid  (handler_cfg_valid[6]),
    .cfg_slot   (handler_cfg_slot[6]),
    .cfg_field  (handler_cfg_field[6]),
    .cfg_value  (handler_cfg_value[6]),
    .req_valid  (req_valid[6]),
    .req_ready  (req_ready[6]),
    .req_addr   (req_addr[6]),
    .req_data   (req_data[6]),
    .req_be     (req_be[6]),
    .req_msg    (req_msg[6]),
    .err_valid  (err_valid[6]),
    .err_code   (err_code[6]),
    .err_msg    (err_msg[6])
  );

  dtu_handler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_handler7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .pkt_valid  (pkt_valid[7]),
    .pkt_first  (pkt_first[7]),
    .pkt_last   (pkt_last[7]),
    .pkt_data   (pkt_data[7]),
    .pkt_msg    (pkt_msg[7]),
    .pkt_slot   (pkt_slot[7]),
    .pkt_offset (pkt_offset[7]),
    .pkt_length (pkt_length[7]),
    .pkt_base   (pkt_base[7]),
    .pkt_done   (pkt_done[7]),
    .fill_valid (handler_fill_valid[7]),
    .fill_data  (handler_fill_data[7]),
    .fill_done  (fill_done[7]),
    .cfg_valid  (handler_cfg_valid[7]),
    .cfg_slot   (handler_cfg_slot[7]),
    .cfg_field  (handler_cfg_field[7]),
    .cfg_value  (handler_cfg_value[7]),
    .req_valid  (req_valid[7]),
    .req_ready  (req_ready[7]),
    .req_addr   (req_addr[7]),
    .req_data   (req_data[7]),
    .req_be     (req_be[7]),
    .req_msg    (req_msg[7]),
    .err_valid  (err_valid[7]),
    .err_code   (err_code[7]),
    .err_msg    (err_msg[7])
  );

  // pack the request buses
  for (genvar h = 0; h < 8; h++) begin : g_request
    assign request[h] = {req_msg[h], req_be[h], req_addr[h], req_data[h]};
  end

  // merge H3 and H6 in column 3
  dtu_merge_stage #(
    .NUM_INPUTS (2),
    .WIDTH      (629)
  ) u_merge_col3 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({req_valid[6], req_valid[3]}),
    .in_data   ({request[6], request[3]}),
    .in_ready  ({req_ready[6], req_ready[3]}),
    .out_valid (col3_valid),
    .out_data  (col3_data),
    .out_ready (col3_ready)
  );

  // merge column 3, H2 and H5
  dtu_merge_stage #(
    .NUM_INPUTS (3),
    .WIDTH      (629)
  ) u_merge_col2 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({req_valid[5], req_valid[2], col3_valid}),
    .in_data   ({request[5], request[2], col3_data}),
    .in_ready  ({req_ready[5], req_ready[2], col3_ready}),
    .out_valid (col2_valid),
    .out_data  (col2_data),
    .out_ready (col2_ready)
  );

  // merge column 2, H1 and H4
  dtu_merge_stage #(
    .NUM_INPUTS (3),
    .WIDTH      (629)
  ) u_merge_col1 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({req_valid[4], req_valid[1], col2_valid}),
    .in_data   ({request[4], request[1], col2_data}),
    .in_ready  ({req_ready[4], req_ready[1], col2_ready}),
    .out_valid (col1_valid),
    .out_data  (col1_data),
    .out_ready (col1_ready)
  );

  // merge H0 and H7 in the hub
  dtu_merge_stage #(
    .NUM_INPUTS (2),
    .WIDTH      (629)
  ) u_merge_hub (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({req_valid[7], req_valid[0]}),
    .in_data   ({request[7], request[0]}),
    .in_ready  ({req_ready[7], req_ready[0]}),
    .out_valid (hub_valid),
    .out_data  (hub_data),
    .out_ready (hub_ready)
  );

  // drive the host port at the inside corner
  dtu_host_port u_host_port (
    .clk         (clk),
    .rst         (core_rst),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    ({hub_valid, col1_valid}),
    .in_data     ({hub_data, col1_data}),
    .in_ready    ({hub_ready, col1_ready}),
    .hw_credit   (hw_credit),
    .hw_valid    (hw_valid),
    .hw_addr     (hw_addr),
    .hw_data     (hw_data),
    .hw_be       (hw_be),
    .write_valid (write_valid),
    .write_msg   (write_msg),
    .write_bytes (write_bytes)
  );

  // count message completions
  dtu_completion u_completion (
    .clk          (clk),
    .rst          (core_rst),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_msg    (write_msg),
    .write_bytes  (write_bytes),
    .target_write (target_write),
    .target_msg   (target_msg),
    .target_value (target_value),
    .read_msg     (access_addr[6:2]),
    .read_value   (target_read_value),
    .cpl_valid    (cpl_valid),
    .cpl_msg      (cpl_msg)
  );

  // receive checkpoint fills
  dtu_ckpt_link #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_ckpt_link (
    .clk        (clk),
    .rst        (core_rst),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ck_valid   (ck_valid),
    .ck_data    (ck_data),
    .ck_credit  (ck_credit),
    .fill_done  (fill_done),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .refuse     (refuse)
  );

  // serve the AHB-Lite registers
  dtu_ahb_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_ready    (core_ready),
    .xfer_idle     (xfer_idle),
    .xfer_done     (xfer_done),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata),
    .xfer_launch   (xfer_launch),
    .xfer_abort    (xfer_abort),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .xfer_slot     (xfer_slot)
  );

  // cross register accesses
  dtu_cfg_cdc u_cfg_cdc (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .launch       (xfer_launch),
    .abort        (xfer_abort),
    .launch_addr  (xfer_addr),
    .launch_write (xfer_write),
    .launch_wdata (xfer_wdata),
    .launch_slot  (xfer_slot),
    .idle         (xfer_idle),
    .done         (xfer_done),
    .done_error   (xfer_error),
    .done_rdata   (xfer_rdata),
    .core_ready   (core_ready),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_slot  (access_slot),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  // run core registers and slot commits
  dtu_core_regs u_core_regs (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_slot       (access_slot),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .base_write        (base_write),
    .base_high         (base_high),
    .base_msg          (base_msg),
    .base_value        (base_value),
    .base_read_value   (base_read_value),
    .target_write      (target_write),
    .target_msg        (target_msg),
    .target_value      (target_value),
    .target_read_value (target_read_value),
    .err_valid         (err_valid),
    .err_code          (err_code),
    .err_msg           (err_msg),
    .length_error      (length_error),
    .length_error_msg  (length_error_msg),
    .refuse            (refuse),
    .cfg_valid         (cfg_valid),
    .cfg_slot          (cfg_slot),
    .cfg_field         (cfg_field),
    .cfg_value         (cfg_value)
  );

endmodule
