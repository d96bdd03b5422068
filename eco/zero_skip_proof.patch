--- a/tests/walk_proof/gen_miter.py
+++ b/tests/walk_proof/gen_miter.py
@@ -7,10 +7,10 @@
 holds scan_en and test_mode at 0, opens with two cycles of reset, and from
 then on asserts that the outputs agree, that the SRAMs' inputs agree where
 they matter, that the packet phases keep a walk's slot copy still, and that
-the restructured walk's own registers (level flags, block size, row span)
-follow the serial walk's indices. Register-by-register correspondence is
-added after flattening (share_regs.py). The register list of the serial
-handler comes from its flattened netlist, as JSON."""
+the restructured walk's own registers (level flags, zero-tail flag, block
+size, row span) follow the serial walk's indices. Register-by-register
+correspondence is added after flattening (share_regs.py). The register list
+of the serial handler comes from its flattened netlist, as JSON."""
 import json
 import sys
 
@@ -160,6 +160,7 @@
         add(f"        assert (u_b.u_walk.first{level} == (u_a.u_walk.index{level} == 12'd0));")
     add('        assert (u_b.u_walk.block_bytes == u_a.u_walk.block_bytes);')
     add('        assert (u_b.u_walk.row_span == u_a.u_walk.row_span);')
+    add('        assert (u_b.u_walk.before_zero == u_a.u_walk.next_zero);')
     add('      end')
     add('    end')
     add('  end')
