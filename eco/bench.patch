diff --git a/tb/README.rst b/tb/README.rst
index d8d6a6e..4ec83b9 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,7 +40,10 @@ Run                      What it checks
 ``test=ckpt_skip``       packets that start one byte before, at and after block
                          and row boundaries, with the latency bound
 ``test=zero_len``        zero-length row and plane tails, and every write
-                         length from 0 to 64 bytes
+                         length from 1 to 64 bytes; then the zero tails of
+                         rows, of planes and at the end of a datatype, passed
+                         in seek steps, in writing steps and from an entry
+                         that holds one, with the latency bound
 ``test=credits_fills``   host depth 1, withheld credits, fills during traffic,
                          fills streaming against packet lookups, every table
                          entry read after a clear that follows its fill, and
@@ -117,6 +120,54 @@ A handler that never finishes a packet that writes nothing is not seen by
 the write checks. ``check_handlers_free`` therefore sends one blocking packet
 per handler with credits held and fails unless all eight are taken.
 
+ECO revision
+------------
+
+This bench belongs to the ECO revision, whose walk skips every zero-length
+block in the same cycle as the block before it (see Functional ECO in the
+Bouar-DTU specification). The model predicts no write for a zero-length
+block, and the bench fails a run at any host write with ``hw_valid`` high
+and every ``hw_be`` bit low. Completions are predicted as before, because a
+zero-length write adds no bytes. A seek step that passes a block and the
+zero tail after it counts as one step toward the latency bound.
+
+The second part of ``test=zero_len``, which ``test=zero_skip`` runs alone,
+programs four datatypes:
+
+==== ============= ============= ==============================
+Slot c0, c1, c2    b0, b1, b2    Zero tails
+==== ============= ============= ==============================
+0    4, 3, 2       64, 0, 32     rows
+1    3, 2, 3       32, 64, 0     planes, datatype end
+2    5, 2, 2       37, 0, 0      rows, planes, datatype end
+3    2, 3, 2       65, 0, 0      rows, planes, datatype end
+==== ============= ============= ==============================
+
+At intervals of 64 and 128 bytes the run writes every message whole, with
+its completion. It then sends packets that end at, cross, start at and
+start just after every tail, and one that starts at the last byte of the
+tail's entry, so that the seek passes the tail. Each packet waits for an
+idle host port and is held to the latency bound. A packet that reaches past
+a datatype's end tail must log code 4. Where a tail's packed position is a
+multiple of the interval, the run fills that entry with the tail as its
+current block and reads it with two packets. Such an entry has ``left`` at
+0, below the range of the fill format, because a zero-length block has no
+bytes left. The run fails unless seek steps and writing steps have each
+passed a row tail, a plane tail and an end tail, and a walk has started
+from a tail.
+
+You can run this bench against the base revision's RTL by adding
+``+define+DTU_BASE_REVISION`` to the Verilator command of
+``tb/run_bench.sh``. The model then predicts a zero-length write for each
+zero-length block and the check is off. Without the define, every run that
+meets a zero tail fails on the base revision, and each of its errors is a
+zero-byte write. ``make -f eco/bench.mk eco-bench-base`` checks this, and
+``eco-bench`` runs all twelve runs on the ECO revision's RTL. The run
+list stays at twelve, the most that sign-off takes, which is why the
+zero-tail cases join ``test=zero_len``.
+
+The mutant and coverage figures below were measured on the base revision.
+
 Mutants and coverage
 --------------------
 
diff --git a/tb/dtu_model.sv b/tb/dtu_model.sv
index 9eb2ea7..18d697b 100644
--- a/tb/dtu_model.sv
+++ b/tb/dtu_model.sv
@@ -8,6 +8,19 @@ package dtu_model_pkg;
   localparam int TABLE_WORDS = 256;
   localparam int FILL_DEPTH = 4;
 
+  // Define DTU_BASE_REVISION to predict the base revision, which writes every
+  // zero-length block as a write with all byte enables low.
+`ifdef DTU_BASE_REVISION
+  localparam bit ZERO_SKIP = 1'b0;
+`else
+  localparam bit ZERO_SKIP = 1'b1;
+`endif
+
+  // Zero tail kinds
+  localparam int TAIL_ROW = 0;
+  localparam int TAIL_PLANE = 1;
+  localparam int TAIL_LAST = 2;
+
   typedef struct {
     bit     programmed;
     int     c0;
@@ -93,6 +106,19 @@ package dtu_model_pkg;
     return slot.b2;
   endfunction
 
+  // Find a zero tail after the current block
+  function automatic bit zero_tail_next(slot_t slot, int idx0, int idx1);
+    return idx0 == slot.c0 - 2 && block_length(slot, slot.c0 - 1, idx1) == 0;
+  endfunction
+
+  function automatic int tail_kind(slot_t slot, int idx1, int idx2);
+    if (idx1 < slot.c1 - 1)
+      return TAIL_ROW;
+    if (idx2 < slot.c2 - 1)
+      return TAIL_PLANE;
+    return TAIL_LAST;
+  endfunction
+
   function automatic longint row_bytes(slot_t slot);
     return longint'(slot.c0 - 1) * slot.b0 + slot.b1;
   endfunction
@@ -166,6 +192,9 @@ package dtu_model_pkg;
     bit              length_error;
     int              seek_steps;
     int              next_write;
+    bit [2:0]        seek_tails;
+    bit [2:0]        write_tails;
+    bit              tail_entry;
 
     bit              check_latency;
     longint          last_beat_edge;
@@ -183,6 +212,9 @@ package dtu_model_pkg;
       this.length_error = 1'b0;
       this.seek_steps = 0;
       this.next_write = 0;
+      this.seek_tails = '0;
+      this.write_tails = '0;
+      this.tail_entry = 1'b0;
       this.check_latency = 1'b0;
       this.last_beat_edge = -1;
     endfunction
@@ -558,6 +590,9 @@ package dtu_model_pkg;
       packet.next_write = 0;
       packet.error = 0;
       packet.seek_steps = 0;
+      packet.seek_tails = '0;
+      packet.write_tails = '0;
+      packet.tail_entry = 1'b0;
       packet.length_error = packet.carried() != packet.length;
 
       // check slot and entry
@@ -592,6 +627,7 @@ package dtu_model_pkg;
       row_off = entry.row_off;
       length = block_length(slot, idx0, idx1);
       start = (longint'(entry_index) << interval) - (length - entry.left);
+      packet.tail_entry = length == 0;
       first = longint'(packet.offset);
       stop = first + packet.length;
       ended = 1'b0;
@@ -620,6 +656,14 @@ package dtu_model_pkg;
           end
         end else if (start + length <= first) begin
           start += length;
+
+          // skip a zero tail in the same step
+          if (zero_tail_next(slot, idx0, idx1)) begin
+            packet.seek_tails[tail_kind(slot, idx1, idx2)] = 1'b1;
+            if (ZERO_SKIP)
+              idx0 = slot.c0 - 1;
+          end
+
           if (idx0 < slot.c0 - 1) begin
             idx0++;
             block_off += slot.s0;
@@ -654,7 +698,7 @@ package dtu_model_pkg;
         if (length == 0) begin
           if (start > stop)
             break;
-          if (start > first)
+          if (start > first && !ZERO_SKIP)
             add_writes(packet, base[packet.msg] + longint'(block_off), start, 0);
         end else begin
           if (start >= stop)
@@ -666,6 +710,15 @@ package dtu_model_pkg;
         end
 
         start += length;
+
+        // The skip shows only when the packet reaches the tail, so only then is it counted.
+        if (zero_tail_next(slot, idx0, idx1)) begin
+          if (start <= stop)
+            packet.write_tails[tail_kind(slot, idx1, idx2)] = 1'b1;
+          if (ZERO_SKIP)
+            idx0 = slot.c0 - 1;
+        end
+
         if (idx0 < slot.c0 - 1) begin
           idx0++;
           block_off += slot.s0;
diff --git a/tb/dtu_tb.sv b/tb/dtu_tb.sv
index 0b37156..3f5da91 100644
--- a/tb/dtu_tb.sv
+++ b/tb/dtu_tb.sv
@@ -145,6 +145,9 @@ module dtu_tb;
   bit [64:0] length_seen;
   int        latency_worst;
   int        latency_checked;
+  bit [2:0]  seek_tails_seen;
+  bit [2:0]  write_tails_seen;
+  bit        tail_entry_seen;
 
   // Measure the throughput window
   longint    window_start;
@@ -318,6 +321,9 @@ module dtu_tb;
       note($sformatf("packet %0d msg %0d slot %0d offset %0d length %0d beats %0d: %0d writes, error %0d, seek %0d", packet.id,
                      packet.msg, packet.slot, packet.offset, packet.length, packet.beats, packet.writes.size(), packet.error,
                      packet.seek_steps));
+    seek_tails_seen |= packet.seek_tails;
+    write_tails_seen |= packet.write_tails;
+    tail_entry_seen |= packet.tail_entry;
     if (packet.length_error)
       model.log_packet_error(6, packet.msg);
     if (packet.error != 0)
@@ -420,6 +426,12 @@ module dtu_tb;
     if (credit_auto)
       credit_due.push_back(clk_edges + rand_range(0, credit_delay_max));
 
+    // fail on a zero-byte write
+    if (ZERO_SKIP && hw_be === 64'h0) begin
+      fail($sformatf("zero-byte host write addr %h: every byte enable is low", hw_addr));
+      return;
+    end
+
     bytes = $countones(hw_be);
 
     // match a packet's next write
@@ -1234,11 +1246,141 @@ module dtu_tb;
     wait_idle();
     check_errors();
 
-    for (int bytes = 0; bytes <= 64; bytes++)
+    for (int bytes = ZERO_SKIP ? 1 : 0; bytes <= 64; bytes++)
       if (!length_seen[bytes])
         fail($sformatf("no host write of %0d bytes was seen", bytes));
   endtask
 
+  // List the zero tails of a datatype
+  function automatic void find_zero_tails(slot_t value, ref longint position[$], ref int kind[$]);
+    longint start;
+    position.delete();
+    kind.delete();
+    start = 0;
+    for (int idx2 = 0; idx2 < value.c2; idx2++)
+      for (int idx1 = 0; idx1 < value.c1; idx1++)
+        for (int idx0 = 0; idx0 < value.c0; idx0++) begin
+          if (block_length(value, idx0, idx1) == 0) begin
+            position.push_back(start);
+            kind.push_back(tail_kind(value, idx1, idx2));
+          end
+          start += block_length(value, idx0, idx1);
+        end
+  endfunction
+
+  // Send one packet and wait for it with the port free
+  task automatic send_timed(int msg, int slot, longint offset, int length);
+    dtu_packet packet;
+    packet = send(msg, slot, offset, length);
+    packet.check_latency = 1'b1;
+    wait_idle();
+  endtask
+
+  // Fill an entry whose current block is the zero tail at its position
+  function automatic bit [127:0] tail_fill(int slot, int entry, longint position);
+    slot_t  value;
+    entry_t state;
+
+    // A zero block ends where it starts, so the entry's bytes left are 0.
+    value = model.slots[slot];
+    state = state_at(value, position - 1);
+    state.idx0 = value.c0 - 1;
+    state.left = 0;
+    state.block_off = state.row_off + longint'(state.idx0) * value.s0;
+    return model.fill_word(slot, entry, state);
+  endfunction
+
+  task automatic run_zero_skip();
+    slot_t  value[4];
+    longint total[4];
+    longint position[$];
+    int     kind[$];
+    string  kind_name[3];
+
+    set_host(16, 0);
+    kind_name = '{"row", "plane", "last"};
+    value[0] = make_slot(4, 3, 2, 64, 0, 32, 80, 1000, 5000);
+    value[1] = make_slot(3, 2, 3, 32, 64, 0, -60, 400, 3000);
+    value[2] = make_slot(5, 2, 2, 37, 0, 0, 41, -700, 9000);
+    value[3] = make_slot(2, 3, 2, 65, 0, 0, 130, -700, 9000);
+    for (int slot = 0; slot < 4; slot++) begin
+      program_slot(slot, value[slot]);
+      total[slot] = total_bytes(value[slot]);
+      set_message(slot, 48'h0000_0200_0000 * (slot + 1) + 48'(23 * slot), total[slot]);
+      set_message(4 + slot, 48'h0000_0A00_0000 * (slot + 1) + 48'(41 * slot), 0);
+    end
+
+    // Intervals of 64 and 128 bytes put the entries at different blocks before each tail.
+    for (int interval = 6; interval <= 7; interval++) begin
+      set_interval(interval);
+      fill_slots(4);
+      note($sformatf("interval %0d bytes", 1 << interval));
+
+      // write whole messages
+      for (int slot = 0; slot < 4; slot++)
+        send_message(slot, slot, 1, 150);
+      wait_idle();
+
+      // start and end packets around every tail
+      for (int slot = 0; slot < 4; slot++) begin
+        find_zero_tails(value[slot], position, kind);
+        note($sformatf("slot %0d: %0d bytes, %0d zero tails", slot, total[slot], position.size()));
+        foreach (position[index]) begin
+          longint tail;
+          longint last_start;
+          tail = position[index];
+          for (longint first = tail - 3; first < tail; first++) begin
+            send_timed(4 + slot, slot, first, int'(tail - first));
+            send_timed(4 + slot, slot, first, int'(tail - first) + rand_range(1, 90));
+          end
+
+          // seek past the tail, also from the far end of its entry
+          last_start = (((tail >> interval) + 1) << interval) - 1;
+          for (longint first = tail; first <= tail + 2; first++)
+            if (((first >> interval) << interval) < total[slot])
+              send_timed(4 + slot, slot, first, rand_range(1, 70));
+          if (last_start > tail + 2 && ((tail >> interval) << interval) < total[slot])
+            send_timed(4 + slot, slot, last_start, rand_range(1, 70));
+        end
+        check_errors();
+      end
+
+      // load walks from entries that hold a zero tail
+      for (int slot = 0; slot < 4; slot++) begin
+        find_zero_tails(value[slot], position, kind);
+        foreach (position[index]) begin
+          int entry;
+          if (position[index] % (1 << interval) != 0 || (position[index] >> interval) >= model.entries)
+            continue;
+          entry = int'(position[index] >> interval);
+          note($sformatf("slot %0d entry %0d holds the %s tail at %0d", slot, entry, kind_name[kind[index]],
+                         position[index]));
+          fill_queue.push_back(tail_fill(slot, entry, position[index]));
+          wait_fills();
+          send_timed(4 + slot, slot, position[index], rand_range(1, 200));
+          send_timed(4 + slot, slot, position[index] + rand_range(1, (1 << interval) - 1), rand_range(1, 200));
+          if (position[index] < total[slot]) begin
+            fill_queue.push_back(model.make_fill(slot, entry));
+            wait_fills();
+          end
+        end
+        check_errors();
+      end
+    end
+
+    // every tail kind in both steps
+    for (int tail = TAIL_ROW; tail <= TAIL_LAST; tail++) begin
+      if (!seek_tails_seen[tail])
+        fail($sformatf("no seek step passed a zero %s tail", kind_name[tail]));
+      if (!write_tails_seen[tail])
+        fail($sformatf("no writing step passed a zero %s tail", kind_name[tail]));
+    end
+    if (!tail_entry_seen)
+      fail("no walk started from an entry that holds a zero tail");
+    note($sformatf("zero tails passed in seek steps %b, in writing steps %b (last, plane, row), from an entry %b",
+                   seek_tails_seen, write_tails_seen, tail_entry_seen));
+  endtask
+
   // Stream fills into cleared entries while packets look up slot 2
   // Packets of one to four beats move the lookups through every phase of
   // the link's fill pairs. A handler that loses a fill leaves the link
@@ -2422,6 +2564,9 @@ module dtu_tb;
     credits_held = 0;
     writes_seen = 0;
     length_seen = '0;
+    seek_tails_seen = '0;
+    write_tails_seen = '0;
+    tail_entry_seen = 1'b0;
     latency_worst = 0;
     latency_checked = 0;
     window_start = 64'h7FFF_FFFF_FFFF_FFFF;
@@ -2494,7 +2639,12 @@ module dtu_tb;
       "workload": run_workload();
       "random": run_random();
       "ckpt_skip": run_ckpt_skip();
-      "zero_len": run_zero_length();
+      "zero_len": begin
+        run_zero_length();
+        if (ZERO_SKIP)
+          run_zero_skip();
+      end
+      "zero_skip": run_zero_skip();
       "credits_fills": begin
         run_credits_fills();
         run_host_depth();
