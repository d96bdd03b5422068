// Walk engine
module dtu_walk (
  input  logic        clk,
  input  logic        rst,

  // packet start, one cycle after the checkpoint read
  input  logic        start,
  input  logic [47:0] base,
  input  logic [23:0] target_low,
  input  logic [31:0] entry_block,
  input  logic [31:0] entry_row,
  input  logic [15:0] entry_left,
  input  logic [11:0] entry_index0,
  input  logic [11:0] entry_index1,
  input  logic [11:0] entry_index2,

  // walk-local slot copy
  input  logic [11:0] count0,
  input  logic [11:0] count1,
  input  logic [11:0] count2,
  input  logic [15:0] length0,
  input  logic [15:0] length1,
  input  logic [15:0] length2,
  input  logic [47:0] stride0,
  input  logic [47:0] stride1,
  input  logic [47:0] stride2,
  input  logic [47:0] plane_stride,
  input  logic [26:0] row_bytes,
  input  logic [26:0] last_row_bytes,
  input  logic [26:0] plane_bytes,

  // split of the current block
  input  logic        emit_ready,
  input  logic [6:0]  piece_bytes,
  input  logic        piece_ends_block,
  input  logic        piece_ends_packet,

  output logic        emit,
  output logic [47:0] block_addr,
  output logic [25:0] block_offset,
  output logic [15:0] block_bytes,
  output logic [12:0] position,
  output logic        finish,
  output logic        overrun
);

  logic        active;
  logic        seeking;
  logic [11:0] index0;
  logic [11:0] index1;
  logic [11:0] index2;
  logic [47:0] row_addr;

  // level flags of the current block, kept one step ahead
  logic        last0;
  logic        last1;
  logic        last2;
  logic        first0;
  logic        first1;

  // load values from the checkpoint entry
  logic        entry_last0;
  logic        entry_last1;
  logic        entry_last2;
  logic [15:0] entry_bytes;
  logic [25:0] entry_offset;

  assign entry_last0 = entry_index0 == count0 - 12'd1;
  assign entry_last1 = entry_index1 == count1 - 12'd1;
  assign entry_last2 = entry_index2 == count2 - 12'd1;
  assign entry_bytes = entry_last0 ? (entry_last1 ? length2 : length1) : length0;
  assign entry_offset = {2'b00, target_low} + {10'd0, entry_bytes} - {10'd0, entry_left};

  // flags of the following block, row and plane
  logic        penult0;
  logic        penult1;
  logic        penult2;
  logic        single0;
  logic        single1;

  assign penult0 = {1'b0, index0} + 13'd2 == {1'b0, count0};
  assign penult1 = {1'b0, index1} + 13'd2 == {1'b0, count1};
  assign penult2 = {1'b0, index2} + 13'd2 == {1'b0, count2};
  assign single0 = count0 == 12'd1;
  assign single1 = count1 == 12'd1;

  // sizes of the current block and row, registered with the flags
  logic [26:0] row_span;
  logic [26:0] offset_wide;
  logic [15:0] next_block_bytes;
  logic [26:0] next_row_span;
  logic        next_last0;
  logic        next_last1;

  assign offset_wide = {1'b0, block_offset};

  // seek decisions
  logic plane_fits;
  logic row_fits;
  logic block_fits;
  logic plane_pass;
  logic row_pass;
  logic block_pass;
  logic seek_pass;
  logic [27:0] after_plane;
  logic [27:0] after_row;
  logic [27:0] after_block;

  assign after_plane = {1'b0, offset_wide} - {1'b0, plane_bytes};
  assign after_row = {1'b0, offset_wide} - {1'b0, row_span};
  assign after_block = {1'b0, offset_wide} - {12'd0, block_bytes};
  assign plane_fits = ~after_plane[27];
  assign row_fits = ~after_row[27];
  assign block_fits = ~after_block[27];
  assign plane_pass = active & seeking & first0 & first1 & plane_fits;
  assign row_pass = active & seeking & first0 & ~plane_pass & row_fits;
  assign block_pass = active & seeking & ~plane_pass & ~row_pass & block_fits;
  assign seek_pass = plane_pass | row_pass | block_pass;

  // write the current block
  logic block_end;
  logic step_block;
  logic to_block;
  logic to_row;
  logic to_plane;
  logic next_zero;
  logic end_all;

  assign emit = active & ~seek_pass & emit_ready;
  assign block_end = emit & piece_ends_block;
  assign step_block = block_pass | block_end;
  assign to_block = step_block & ~last0;
  assign to_row = (step_block & last0 & ~last1) | (row_pass & ~last1);
  assign to_plane = (step_block & last0 & last1) | (row_pass & last1);
  assign next_zero = penult0 & (last1 ? length2 == 16'd0 : length1 == 16'd0);
  assign end_all = last0 & last1 & last2;

  // end of the packet or of the datatype
  logic seek_end;
  logic write_end;

  assign seek_end = (plane_pass & last2) | (row_pass & last1 & last2) | (block_pass & end_all);
  assign write_end = emit & ((piece_ends_packet & ~(piece_ends_block & next_zero)) | (piece_ends_block & end_all));
  assign finish = seek_end | write_end;
  assign overrun = seek_end | (block_end & end_all & ~piece_ends_packet);

  // candidate addresses, all added every cycle
  logic [47:0] sum_block;
  logic [47:0] sum_row;
  logic [47:0] sum_plane;
  logic [47:0] sum_jump;

  assign sum_block = block_addr + stride0;
  assign sum_row = row_addr + stride1;
  assign sum_plane = row_addr + plane_stride;
  assign sum_jump = row_addr + stride2;

  // addresses
  always_ff @(posedge clk) begin
    if (start) begin
      block_addr <= base + {{16{entry_block[31]}}, entry_block};
      row_addr <= base + {{16{entry_row[31]}}, entry_row};
    end else if (plane_pass) begin
      block_addr <= sum_jump;
      row_addr <= sum_jump;
    end else if (to_plane) begin
      block_addr <= sum_plane;
      row_addr <= sum_plane;
    end else if (to_row) begin
      block_addr <= sum_row;
      row_addr <= sum_row;
    end else if (to_block) begin
      block_addr <= sum_block;
    end
  end

  // indices
  always_ff @(posedge clk) begin
    if (start) begin
      index0 <= entry_index0;
      index1 <= entry_index1;
      index2 <= entry_index2;
    end else if (plane_pass | to_plane) begin
      index0 <= 12'd0;
      index1 <= 12'd0;
      index2 <= index2 + 12'd1;
    end else if (to_row) begin
      index0 <= 12'd0;
      index1 <= index1 + 12'd1;
    end else if (to_block) begin
      index0 <= index0 + 12'd1;
    end
  end

  // flags of the block after the step
  always_comb begin
    if (start) begin
      next_last0 = entry_last0;
      next_last1 = entry_last1;
    end else if (plane_pass | to_plane) begin
      next_last0 = single0;
      next_last1 = single1;
    end else if (to_row) begin
      next_last0 = single0;
      next_last1 = penult1;
    end else if (to_block) begin
      next_last0 = penult0;
      next_last1 = last1;
    end else begin
      next_last0 = last0;
      next_last1 = last1;
    end
  end

  assign next_block_bytes = next_last0 ? (next_last1 ? length2 : length1) : length0;
  assign next_row_span = next_last1 ? last_row_bytes : row_bytes;

  // The slot copy changes only while the walk is idle, so the sizes are
  // loaded again at start.
  always_ff @(posedge clk) begin
    block_bytes <= next_block_bytes;
    row_span <= next_row_span;
  end

  // level flags
  always_ff @(posedge clk) begin
    if (start) begin
      last0 <= entry_last0;
      last1 <= entry_last1;
      last2 <= entry_last2;
      first0 <= entry_index0 == 12'd0;
      first1 <= entry_index1 == 12'd0;
    end else if (plane_pass | to_plane) begin
      last0 <= single0;
      last1 <= single1;
      last2 <= penult2;
      first0 <= 1'b1;
      first1 <= 1'b1;
    end else if (to_row) begin
      last0 <= single0;
      last1 <= penult1;
      first0 <= 1'b1;
      first1 <= 1'b0;
    end else if (to_block) begin
      last0 <= penult0;
      first0 <= 1'b0;
    end
  end

  // Inside a block every piece but the last ends on a 64-byte boundary, so
  // the offset steps by the room to that boundary and not by the piece
  // length. The two differ only on the packet's last piece, after which the
  // offset is loaded again.
  logic [5:0]  lane;
  logic [25:0] after_piece;

  assign lane = block_addr[5:0] + block_offset[5:0];
  assign after_piece = block_offset + 26'd64 - {20'd0, lane};

  // byte offset in the block, and bytes written
  always_ff @(posedge clk) begin
    if (start) begin
      block_offset <= entry_offset;
      position <= 13'd0;
    end else begin
      if (plane_pass) begin
        block_offset <= after_plane[25:0];
      end else if (row_pass) begin
        block_offset <= after_row[25:0];
      end else if (block_pass) begin
        block_offset <= after_block[25:0];
      end else if (block_end) begin
        block_offset <= 26'd0;
      end else if (emit) begin
        block_offset <= after_piece;
      end
      if (emit) begin
        position <= position + {6'd0, piece_bytes};
      end
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      seeking <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      seeking <= 1'b1;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (emit) begin
        seeking <= 1'b0;
      end
    end
  end

endmodule
