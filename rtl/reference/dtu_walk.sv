// Walk engine, serial step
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

  // load values from the checkpoint entry
  logic        entry_last0;
  logic        entry_last1;
  logic [15:0] entry_bytes;
  logic [25:0] entry_offset;

  assign entry_last0 = entry_index0 == count0 - 12'd1;
  assign entry_last1 = entry_index1 == count1 - 12'd1;
  assign entry_bytes = entry_last0 ? (entry_last1 ? length2 : length1) : length0;
  assign entry_offset = {2'b00, target_low} + {10'd0, entry_bytes} - {10'd0, entry_left};

  // level conditions from the indices
  logic last0;
  logic last1;
  logic last2;
  logic first0;
  logic first1;
  logic penult0;

  assign last0 = index0 == count0 - 12'd1;
  assign last1 = index1 == count1 - 12'd1;
  assign last2 = index2 == count2 - 12'd1;
  assign first0 = index0 == 12'd0;
  assign first1 = index1 == 12'd0;
  assign penult0 = {1'b0, index0} + 13'd2 == {1'b0, count0};

  // current block and row sizes
  logic [26:0] row_span;
  logic [26:0] offset_wide;

  assign block_bytes = last0 ? (last1 ? length2 : length1) : length0;
  assign row_span = last1 ? last_row_bytes : row_bytes;
  assign offset_wide = {1'b0, block_offset};

  // seek decisions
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
  assign plane_pass = active & seeking & first0 & first1 & ~after_plane[27];
  assign row_pass = active & seeking & first0 & ~plane_pass & ~after_row[27];
  assign block_pass = active & seeking & ~plane_pass & ~row_pass & ~after_block[27];
  assign seek_pass = plane_pass | row_pass | block_pass;

  // write the current block
  logic block_end;
  logic step_block;
  logic advance;
  logic next_zero;
  logic end_all;

  assign emit = active & ~seek_pass & emit_ready;
  assign block_end = emit & piece_ends_block;
  assign step_block = block_pass | block_end;
  assign advance = plane_pass | row_pass | step_block;
  assign next_zero = penult0 & (last1 ? length2 == 16'd0 : length1 == 16'd0);
  assign end_all = last0 & last1 & last2;

  // end of the packet or of the datatype
  logic seek_end;
  logic write_end;

  assign seek_end = (plane_pass & last2) | (row_pass & last1 & last2) | (block_pass & end_all);
  assign write_end = emit & ((piece_ends_packet & ~(piece_ends_block & next_zero)) | (piece_ends_block & end_all));
  assign finish = seek_end | write_end;
  assign overrun = seek_end | (block_end & end_all & ~piece_ends_packet);

  // select the level of the step
  logic [1:0] level;

  always_comb begin
    if (plane_pass) begin
      level = 2'd3;
    end else if (row_pass) begin
      level = last1 ? 2'd2 : 2'd1;
    end else if (~last0) begin
      level = 2'd0;
    end else begin
      level = last1 ? 2'd2 : 2'd1;
    end
  end

  // select stride and base, then one add
  logic [47:0] stride;
  logic [47:0] step_base;
  logic [47:0] step_sum;

  always_comb begin
    case (level)
      2'd0: stride = stride0;
      2'd1: stride = stride1;
      2'd2: stride = plane_stride;
      default: stride = stride2;
    endcase
  end

  assign step_base = level == 2'd0 ? block_addr : row_addr;
  assign step_sum = step_base + stride;

  // addresses
  always_ff @(posedge clk) begin
    if (start) begin
      block_addr <= base + {{16{entry_block[31]}}, entry_block};
      row_addr <= base + {{16{entry_row[31]}}, entry_row};
    end else if (advance) begin
      block_addr <= step_sum;
      if (level != 2'd0) begin
        row_addr <= step_sum;
      end
    end
  end

  // indices
  always_ff @(posedge clk) begin
    if (start) begin
      index0 <= entry_index0;
      index1 <= entry_index1;
      index2 <= entry_index2;
    end else if (advance) begin
      case (level)
        2'd0: begin
          index0 <= index0 + 12'd1;
        end
        2'd1: begin
          index0 <= 12'd0;
          index1 <= index1 + 12'd1;
        end
        default: begin
          index0 <= 12'd0;
          index1 <= 12'd0;
          index2 <= index2 + 12'd1;
        end
      endcase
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
