// Handler partition
module dtu_handler #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         pkt_valid,
  input  logic         pkt_first,
  input  logic         pkt_last,
  input  logic [511:0] pkt_data,
  input  logic [4:0]   pkt_msg,
  input  logic [2:0]   pkt_slot,
  input  logic [31:0]  pkt_offset,
  input  logic [12:0]  pkt_length,
  input  logic [47:0]  pkt_base,
  output logic         pkt_done,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_done,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_slot,
  input  logic [3:0]   cfg_field,
  input  logic [47:0]  cfg_value,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_addr,
  output logic [511:0] req_data,
  output logic [63:0]  req_be,
  output logic [4:0]   req_msg,

  output logic         err_valid,
  output logic [2:0]   err_code,
  output logic [4:0]   err_msg
);

  localparam int SLOT_BITS = $clog2(NUM_SLOTS);
  localparam int ENTRY_BITS = 8 - SLOT_BITS;

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // reset
  logic rst_n_sync;
  logic rst;

  dtu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // payload input register
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [511:0] in_data;
  logic [4:0]   in_msg;
  logic [2:0]   in_slot;
  logic [31:0]  in_offset;
  logic [12:0]  in_length;
  logic [47:0]  in_base;
  logic         in_clk;

  dtu_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (pkt_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= pkt_valid;
      in_first <= pkt_first;
      in_last <= pkt_last;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= pkt_data;
    in_msg <= pkt_msg;
    in_slot <= pkt_slot;
    in_offset <= pkt_offset;
    in_length <= pkt_length;
    in_base <= pkt_base;
  end

  // configuration input register
  logic        cfg_in_valid;
  logic [2:0]  cfg_in_slot;
  logic [3:0]  cfg_in_field;
  logic [47:0] cfg_in_value;
  logic        cfg_clk;

  dtu_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_in_valid <= 1'b0;
    end else begin
      cfg_in_valid <= cfg_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_in_slot <= cfg_slot;
    cfg_in_field <= cfg_field;
    cfg_in_value <= cfg_value;
  end

  // descriptor slots and the walk-local copy
  logic                 header;
  logic [31:0]          interval_select;
  logic [23:0]          interval_mask;
  logic [31:0]          range_mask;
  logic [NUM_SLOTS-1:0] programmed;
  logic [11:0]          count0;
  logic [11:0]          count1;
  logic [11:0]          count2;
  logic [15:0]          length0;
  logic [15:0]          length1;
  logic [15:0]          length2;
  logic [47:0]          stride0;
  logic [47:0]          stride1;
  logic [47:0]          stride2;
  logic [47:0]          plane_stride;
  logic [26:0]          row_bytes;
  logic [26:0]          last_row_bytes;
  logic [26:0]          plane_bytes;

  assign header = in_valid & in_first;

  dtu_desc_slots #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_slots (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_in_valid),
    .cfg_slot       (cfg_in_slot),
    .cfg_field      (cfg_in_field),
    .cfg_value      (cfg_in_value),
    .interval_select (interval_select),
    .interval_mask   (interval_mask),
    .range_mask      (range_mask),
    .programmed     (programmed),
    .capture        (header),
    .capture_slot   (in_slot),
    .count0         (count0),
    .count1         (count1),
    .count2         (count2),
    .length0        (length0),
    .length1        (length1),
    .length2        (length2),
    .stride0        (stride0),
    .stride1        (stride1),
    .stride2        (stride2),
    .plane_stride   (plane_stride),
    .row_bytes      (row_bytes),
    .last_row_bytes (last_row_bytes),
    .plane_bytes    (plane_bytes)
  );

  // checkpoint entry of the header
  logic [ENTRY_BITS-1:0] entry_number;
  logic                  entry_in_range;
  logic                  slot_ok;
  logic [7:0]            look_index;
  logic [ENTRY_BITS+30:0] offset_wide;

  assign offset_wide = {{(ENTRY_BITS-1){1'b0}}, in_offset};

  always_comb begin
    entry_number = '0;
    for (int k = 0; k < 32; k++) begin
      entry_number = entry_number | ({ENTRY_BITS{interval_select[k]}} & offset_wide[k +: ENTRY_BITS]);
    end
  end

  assign entry_in_range = (in_offset & range_mask) == 32'd0;
  assign slot_ok = (32'(in_slot) < NUM_SLOTS) & programmed[SLOT_BITS'(in_slot)];
  assign look_index = {in_slot[SLOT_BITS-1:0], entry_number};

  logic         look_flag;
  logic [127:0] look_data;

  dtu_ckpt_table #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_ckpt (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .look_valid    (header),
    .look_index    (look_index),
    .look_flag     (look_flag),
    .look_data     (look_data),
    .clear_slot    (cfg_in_valid & (cfg_in_field == 4'd10)),
    .clear_slot_id (cfg_in_slot),
    .clear_all     (cfg_in_valid & (cfg_in_field == 4'd15))
  );

  // packet registers, held until the packet is done
  logic [4:0]  packet_msg;
  logic [12:0] packet_bytes;
  logic [47:0] packet_base;
  logic [23:0] target_low;
  logic        packet_clk;

  dtu_clock_gate u_packet_gate (
    .clk     (clk),
    .enable  (header),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_msg <= in_msg;
    packet_bytes <= in_length;
    packet_base <= in_base;
    target_low <= in_offset[23:0] & interval_mask;
  end

  // header checks: slot and range now, entry flag with the table read
  logic       check_valid;
  logic       check_slot;
  logic       check_range;
  logic       check_error;
  logic [2:0] check_code;
  logic       start;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_slot <= 1'b0;
      check_range <= 1'b0;
    end else begin
      check_valid <= header;
      check_slot <= slot_ok;
      check_range <= entry_in_range;
    end
  end

  // A fill that crossed a commit can leave an entry of the old descriptor
  // valid, so the entry's indices are held against the slot's counts here.
  logic entry_fits;

  assign entry_fits = (look_data[91:80] < count0) & (look_data[103:92] < count1) & (look_data[115:104] < count2);
  assign check_error = check_valid & ~(check_slot & check_range & look_flag & entry_fits);
  assign start = check_valid & check_slot & check_range & look_flag & entry_fits;

  always_comb begin
    if (~check_slot) begin
      check_code = 3'd1;
    end else if (~check_range) begin
      check_code = 3'd2;
    end else begin
      check_code = 3'd3;
    end
  end

  // walk and split
  logic        emit;
  logic        emit_ready;
  logic [47:0] block_addr;
  logic [25:0] block_offset;
  logic [15:0] block_bytes;
  logic [12:0] position;
  logic [6:0]  piece_bytes;
  logic        piece_ends_block;
  logic        piece_ends_packet;
  logic        finish;
  logic        overrun;

  dtu_walk u_walk (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .base              (packet_base),
    .target_low        (target_low),
    .entry_block       (look_data[31:0]),
    .entry_row         (look_data[63:32]),
    .entry_left        (look_data[79:64]),
    .entry_index0      (look_data[91:80]),
    .entry_index1      (look_data[103:92]),
    .entry_index2      (look_data[115:104]),
    .count0            (count0),
    .count1            (count1),
    .count2            (count2),
    .length0           (length0),
    .length1           (length1),
    .length2           (length2),
    .stride0           (stride0),
    .stride1           (stride1),
    .stride2           (stride2),
    .plane_stride      (plane_stride),
    .row_bytes         (row_bytes),
    .last_row_bytes    (last_row_bytes),
    .plane_bytes       (plane_bytes),
    .emit_ready        (emit_ready),
    .piece_bytes       (piece_bytes),
    .piece_ends_block  (piece_ends_block),
    .piece_ends_packet (piece_ends_packet),
    .emit              (emit),
    .block_addr        (block_addr),
    .block_offset      (block_offset),
    .block_bytes       (block_bytes),
    .position          (position),
    .finish            (finish),
    .overrun           (overrun)
  );

  logic        piece_take;
  logic        piece_valid;
  logic [47:0] piece_addr;
  logic [6:0]  piece_len;

  dtu_write_split u_split (
    .clk               (clk),
    .rst               (rst),
    .emit              (emit),
    .block_addr        (block_addr),
    .block_offset      (block_offset),
    .block_bytes       (block_bytes),
    .position          (position),
    .packet_bytes      (packet_bytes),
    .emit_ready        (emit_ready),
    .piece_bytes       (piece_bytes),
    .piece_ends_block  (piece_ends_block),
    .piece_ends_packet (piece_ends_packet),
    .take              (piece_take),
    .piece_valid       (piece_valid),
    .piece_addr        (piece_addr),
    .piece_len         (piece_len)
  );

  // address queue
  logic        accept;
  logic        head_valid;
  logic [47:0] head_addr;
  logic [6:0]  head_len;
  logic        queue_empty;

  dtu_addr_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .piece_valid (piece_valid),
    .piece_addr  (piece_addr),
    .piece_len   (piece_len),
    .take        (piece_take),
    .accept      (accept),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_len    (head_len),
    .empty       (queue_empty)
  );

  // payload buffer and read stage
  logic         loaded;
  logic         done_now;
  logic         stall;
  logic         fetch;
  logic [511:0] read_data;
  logic         stage_valid;
  logic [47:0]  stage_addr;
  logic [6:0]   stage_len;
  logic [5:0]   stage_start;
  logic [5:0]   stage_shift;
  logic         stage_span;
  logic [4:0]   stage_msg;

  dtu_payload_buf u_payload (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (in_valid),
    .beat_first     (in_first),
    .beat_last      (in_last),
    .beat_data      (in_data),
    .loaded         (loaded),
    .release_packet (done_now),
    .stall          (stall),
    .accept         (accept),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_len       (head_len),
    .msg            (packet_msg),
    .fetch          (fetch),
    .read_data      (read_data),
    .stage_valid    (stage_valid),
    .stage_addr     (stage_addr),
    .stage_len      (stage_len),
    .stage_start    (stage_start),
    .stage_shift    (stage_shift),
    .stage_span     (stage_span),
    .stage_msg      (stage_msg)
  );

  // rotate into host lanes
  logic [511:0] rotated;
  logic [63:0]  enables;

  dtu_rotator u_rotator (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .fetch     (fetch),
    .read_data (read_data),
    .lane      (stage_addr[5:0]),
    .bytes     (stage_len),
    .start     (stage_start),
    .shift     (stage_shift),
    .span      (stage_span),
    .data      (rotated),
    .enables   (enables)
  );

  // request port
  dtu_req_out u_req (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_addr   (stage_addr),
    .in_data   (rotated),
    .in_be     (enables),
    .in_msg    (stage_msg),
    .stall     (stall),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_addr  (req_addr),
    .req_data  (req_data),
    .req_be    (req_be),
    .req_msg   (req_msg)
  );

  // packet done once the walk is over and every piece has left the buffer
  logic walk_over;

  assign done_now = loaded & walk_over & ~piece_valid & queue_empty & ~stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_over <= 1'b0;
      pkt_done <= 1'b0;
    end else begin
      pkt_done <= done_now;
      if (done_now) begin
        walk_over <= 1'b0;
      end else if (check_error | finish) begin
        walk_over <= 1'b1;
      end
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= check_error | overrun;
    end
  end

  always_ff @(posedge clk) begin
    err_code <= check_error ? check_code : 3'd4;
    err_msg <= packet_msg;
  end

endmodule
