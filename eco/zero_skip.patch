--- a/rtl/handler/dtu_walk.sv
+++ b/rtl/handler/dtu_walk.sv
@@ -57,17 +57,20 @@
   logic        last2;
   logic        first0;
   logic        first1;
+  logic        before_zero;
 
   // load values from the checkpoint entry
   logic        entry_last0;
   logic        entry_last1;
   logic        entry_last2;
+  logic        entry_penult0;
   logic [15:0] entry_bytes;
   logic [25:0] entry_offset;
 
   assign entry_last0 = entry_index0 == count0 - 12'd1;
   assign entry_last1 = entry_index1 == count1 - 12'd1;
   assign entry_last2 = entry_index2 == count2 - 12'd1;
+  assign entry_penult0 = {1'b0, entry_index0} + 13'd2 == {1'b0, count0};
   assign entry_bytes = entry_last0 ? (entry_last1 ? length2 : length1) : length0;
   assign entry_offset = {2'b00, target_low} + {10'd0, entry_bytes} - {10'd0, entry_left};
 
@@ -75,14 +78,22 @@
   logic        penult0;
   logic        penult1;
   logic        penult2;
+  logic        antepenult0;
   logic        single0;
   logic        single1;
+  logic        double0;
+  logic        zero1;
+  logic        zero2;
 
   assign penult0 = {1'b0, index0} + 13'd2 == {1'b0, count0};
   assign penult1 = {1'b0, index1} + 13'd2 == {1'b0, count1};
   assign penult2 = {1'b0, index2} + 13'd2 == {1'b0, count2};
+  assign antepenult0 = {1'b0, index0} + 13'd3 == {1'b0, count0};
   assign single0 = count0 == 12'd1;
   assign single1 = count1 == 12'd1;
+  assign double0 = count0 == 12'd2;
+  assign zero1 = length1 == 16'd0;
+  assign zero2 = length2 == 16'd0;
 
   // sizes of the current block and row, registered with the flags
   logic [26:0] row_span;
@@ -91,6 +102,8 @@
   logic [26:0] next_row_span;
   logic        next_last0;
   logic        next_last1;
+  logic        next_penult0;
+  logic        next_before_zero;
 
   assign offset_wide = {1'b0, block_offset};
 
@@ -123,24 +136,24 @@
   logic to_block;
   logic to_row;
   logic to_plane;
-  logic next_zero;
+  logic leave0;
   logic end_all;
 
   assign emit = active & ~seek_pass & emit_ready;
   assign block_end = emit & piece_ends_block;
   assign step_block = block_pass | block_end;
-  assign to_block = step_block & ~last0;
-  assign to_row = (step_block & last0 & ~last1) | (row_pass & ~last1);
-  assign to_plane = (step_block & last0 & last1) | (row_pass & last1);
-  assign next_zero = penult0 & (last1 ? length2 == 16'd0 : length1 == 16'd0);
-  assign end_all = last0 & last1 & last2;
+  assign leave0 = last0 | before_zero;
+  assign to_block = step_block & ~leave0;
+  assign to_row = (step_block & leave0 & ~last1) | (row_pass & ~last1);
+  assign to_plane = (step_block & leave0 & last1) | (row_pass & last1);
+  assign end_all = leave0 & last1 & last2;
 
   // end of the packet or of the datatype
   logic seek_end;
   logic write_end;
 
   assign seek_end = (plane_pass & last2) | (row_pass & last1 & last2) | (block_pass & end_all);
-  assign write_end = emit & ((piece_ends_packet & ~(piece_ends_block & next_zero)) | (piece_ends_block & end_all));
+  assign write_end = emit & (piece_ends_packet | (piece_ends_block & end_all));
   assign finish = seek_end | write_end;
   assign overrun = seek_end | (block_end & end_all & ~piece_ends_packet);
 
@@ -197,29 +210,38 @@
     if (start) begin
       next_last0 = entry_last0;
       next_last1 = entry_last1;
+      next_penult0 = entry_penult0;
     end else if (plane_pass | to_plane) begin
       next_last0 = single0;
       next_last1 = single1;
+      next_penult0 = double0;
     end else if (to_row) begin
       next_last0 = single0;
       next_last1 = penult1;
+      next_penult0 = double0;
     end else if (to_block) begin
       next_last0 = penult0;
       next_last1 = last1;
+      next_penult0 = antepenult0;
     end else begin
       next_last0 = last0;
       next_last1 = last1;
+      next_penult0 = penult0;
     end
   end
 
   assign next_block_bytes = next_last0 ? (next_last1 ? length2 : length1) : length0;
   assign next_row_span = next_last1 ? last_row_bytes : row_bytes;
 
+  // flag the block before a zero tail
+  assign next_before_zero = next_penult0 & (next_last1 ? zero2 : zero1);
+
   // The slot copy changes only while the walk is idle, so the sizes are
   // loaded again at start.
   always_ff @(posedge clk) begin
     block_bytes <= next_block_bytes;
     row_span <= next_row_span;
+    before_zero <= next_before_zero;
   end
 
   // level flags
--- a/rtl/reference/dtu_walk.sv
+++ b/rtl/reference/dtu_walk.sv
@@ -107,21 +107,25 @@
   logic step_block;
   logic advance;
   logic next_zero;
+  logic leave0;
   logic end_all;
 
   assign emit = active & ~seek_pass & emit_ready;
   assign block_end = emit & piece_ends_block;
   assign step_block = block_pass | block_end;
   assign advance = plane_pass | row_pass | step_block;
+
+  // skip a zero tail from the block before it
   assign next_zero = penult0 & (last1 ? length2 == 16'd0 : length1 == 16'd0);
-  assign end_all = last0 & last1 & last2;
+  assign leave0 = last0 | next_zero;
+  assign end_all = leave0 & last1 & last2;
 
   // end of the packet or of the datatype
   logic seek_end;
   logic write_end;
 
   assign seek_end = (plane_pass & last2) | (row_pass & last1 & last2) | (block_pass & end_all);
-  assign write_end = emit & ((piece_ends_packet & ~(piece_ends_block & next_zero)) | (piece_ends_block & end_all));
+  assign write_end = emit & (piece_ends_packet | (piece_ends_block & end_all));
   assign finish = seek_end | write_end;
   assign overrun = seek_end | (block_end & end_all & ~piece_ends_packet);
 
@@ -133,7 +137,7 @@
       level = 2'd3;
     end else if (row_pass) begin
       level = last1 ? 2'd2 : 2'd1;
-    end else if (~last0) begin
+    end else if (~leave0) begin
       level = 2'd0;
     end else begin
       level = last1 ? 2'd2 : 2'd1;
