Bouar-DTU design review
=======================

The plan of Bouar-DTU was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets. Each
fault was reported with a failing case. The first review found R1 to R14. The
plan was fixed for all but R14, which stands with its reason. A second review
of the fixed plan found S1 to S5, which are folded into the interface
specification and the Bouar-DTU specification.

Each row names the testbench run (by its plusargs) or the layout or sign-off
run that shows the fix. A named run shows the fix only once it passes.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Entries held absolute addresses although messages share slots. With
       messages 3 and 4 on slot 1, a fill for message 4 overwrites entry
       {1, 0}, and a packet of message 3 at offset 0 writes into message 4's
       buffer.
     - high
     - Entries hold offsets from the message base. Each of the 32 messages
       has a base register, added when the walk state is loaded.
     - ``test=review``, ``test=random,seed=1``
   * - R2
     - A walk loaded from an entry could not find the next block. With
       100-byte blocks at a stride of 128 and an entry at packed 64 holding
       base + 64, the next block is at base + 128 but the plan gave
       base + 192, and the row start was kept nowhere.
     - high
     - The entry holds the current block's start and the bytes left in it.
       The carry strides first chosen for the next address are replaced by
       the row-based sums of S3.
     - ``test=ckpt_skip``
   * - R3
     - Completions could not be attributed. Requests carried no message ID,
       and a record kept per handler is overwritten when the handler takes a
       new packet while its last write is still in the merge stages.
     - high
     - Each request carries its message ID. The host port adds the enabled
       bytes of every write to that message's counter and compares the sum
       with ``MSG_BYTES``.
     - ``test=review``, ``test=random,seed=2``
   * - R4
     - An address-queue entry of 48 + 7 + 12 = 67 bits did not fit the
       64-bit register file.
     - high
     - The entry is address, length and last flag, 56 bits. The packed
       position is the running sum of the lengths.
     - ``test=zero_len``, ``test=random,seed=1``
   * - R5
     - Fill writes and packet reads collide on the single-port checkpoint
       SRAM. A burst of fills delays a packet's read past 15 cycles, or a
       fill is lost.
     - medium
     - The packet read wins. Each handler holds two pending fills, and a
       fill is broadcast and its credit returned only while every handler
       has room.
     - ``test=credits_fills``
   * - R6
     - AHB-Lite answers in the data phase, so with all inputs registered a
       read completes with stale data and OKAY.
     - high
     - The address-phase inputs are decoded straight into the response
       flops.
     - ``test=ahb``
   * - R7
     - A core reset in mid-traffic leaves ``pl_ready`` high to the next edge
       and a beat is dropped. The host credit counter resets to a value that
       miscounts outstanding credits, and fill credits are lost.
     - high
     - The handshake outputs fall with the reset. The host credit counter
       starts at zero and the host returns its buffer depth. The block
       returns its fill buffer depth after the release.
     - ``test=core_reset``
   * - R8
     - A fabric reset during a register-write crossing clears the held
       address and data, and the core captures zero into a descriptor field.
       A write during a long core reset stalls AHB-Lite for the whole reset.
     - high
     - The held address and data have no reset. ``hresetn`` clears the core
       side's request synchronizer. A core-ready flag makes core registers
       answer ERROR while the core is in reset.
     - ``test=fabric_reset``, ``test=core_reset``, sign-off
       crossings check of ``dtu_top`` (run 60)
   * - R9
     - A clock gate blocks a synchronous reset. After power-up or scan
       shift, a skid-buffer valid flag left at 1 sends a write to a random
       address.
     - high
     - Each gate's enable is ORed with its domain's reset in
       ``dtu_clock_gate``.
     - ``test=reset_both``, four-state reset simulation (``make reset-x``)
   * - R10
     - Entries and slots had no valid state. An offset beyond the table
       truncates its index and overwrites written bytes, the first packet
       after reset reads a power-up entry, and a zero-size descriptor loops
       forever.
     - high
     - Each entry has a valid flag, cleared by reset, by a commit and by an
       interval write. Packets with an unprogrammed slot or an entry out of
       range or not valid are dropped and logged, and so are packets whose
       entry holds an index not below its count, which a fill that crossed
       a commit can leave. Fills out of range and zero-size descriptors are
       refused.
     - ``test=errors``
   * - R11
     - H7's request pins faced the die edge with no top area beyond it, and
       the notch was 20.5% of the box.
     - high
     - A top strip lies above H7, which is placed MX. The notch is
       470 x 140 um, 23.5% of the box.
     - floorplan check (``make top-check``), top runs 34 and 55: detailed
       routing ends with no violation
   * - R12
     - The merge crossed the inside corner twice. Column 1's bus went west
       into the hub and 625 host outputs came back east through the same
       30 um window, 1,251 wires on 1,093 tracks.
     - high
     - The hub merges H0 and H7 and sends one bus east. The final merge and
       the host port sit at the corner under the ``hw_`` pins.
     - top global route: overflow and congestion map, and top runs 34 and
       55, whose detailed routing ends with no violation. Global routing
       after the tree still overflows, by 505 tracks in run 55 (871 in run
       34), some of them in the north strip west of the first merge stage.
   * - R13
     - A 30 um south strip carried 900 signals on 1,093 tracks of M4 and M6,
       82%, over capacity after derating.
     - medium
     - The south strip is 45 um, 1,640 tracks, 55% used.
     - top global route: overflow and congestion map, and top runs 34 and
       55, whose detailed routing ends with no violation. The climbs over H0
       each stand on an M7 track of their own, and from run 46 on each kept
       wire is bounded to its straight length before every routing step.
   * - R14
     - The locked cell ceilings of twice the estimates, with sign-off's
       factor of 1.5, allow three times the estimate.
     - medium
     - No change. The counts are estimates, synthesis settings alone move
       them by half, and the ceiling only stops runaway growth.
       ``NUM_SLOTS`` is set to bring the handler nearest 24,000 cells, and
       both levels are reported against 24,000, 17,000 and 209,000 cells.
     - cell count report in runs/cells.rst
   * - S1
     - The block lengths of levels 1 and 2 were not defined, so counts 2, 2,
       1 and lengths 8, 3, 1 could give 32 bytes or 20. A zero ``b0``, or
       ``c0`` = 1 with a zero tail, puts several zero-length blocks in a row
       or empties whole rows, and the ECO can skip only one in a step.
     - high
     - Level 0 gives every block but the last of a row, ``b1`` the tail of
       rows and ``b2`` of planes (blocks of 8, 3, 8 and 1 bytes, 20 in all).
       A commit refuses a zero count, ``b0`` = 0, or ``c0`` = 1 with a zero
       tail, so a zero-length block lies between data blocks or at the end.
     - ``test=review``, ``test=zero_len``, ``test=errors``
   * - S2
     - A synchronizer cleared by the other domain's reset can fall at any
       time relative to the receiving clock. When ``hresetn`` falls just before a
       ``clk`` edge, the core's request capture samples a changing level and
       can go metastable, and likewise the slave when ``rst_n`` clears the
       core-ready synchronizer.
     - high
     - Each such synchronizer is followed by two flops on the receiving
       clock that the reset does not clear (``dtu_sync`` with
       ``RESYNC`` = 1). The minimum resets are 16 ``clk`` and 8 ``hclk``
       cycles, 20 ns each.
     - ``test=reset_both``, ``test=fabric_reset``, sign-off
       crossings check of ``dtu_top`` (run 60)
   * - S3
     - With carry strides the next row starts at block + D1 only from a
       row's last block. The ECO's skip of a zero tail (``c0`` = 4,
       ``b0`` = 64, ``b1`` = 0, from block 2) needs block + ``s0`` + D1,
       a second add in series on the walk step or a new stride and adder,
       far beyond 80 gates and three flops.
     - high
     - The walk keeps the block and row start addresses and adds
       block + ``s0``, row start + ``s1``, row start + ``e2`` and row
       start + ``s2`` in parallel. Entries hold both offsets. The ECO then
       changes only select logic and counters.
     - ``test=ckpt_skip``, ``test=zero_len``. For the ECO revision,
       ``test=zero_len`` with its zero-tail cases (``make eco-bench``),
       ``make eco-walk-proof`` and the ECO's timing in Bouar-DTU walk
       restructuring.
   * - S4
     - A credit returned on the first ``clk`` edge after ``rst_n`` rises
       reaches a counter that is still in reset and is lost for good. The
       slave, held by a reset synchronizer, misses an access in the first
       ``hclk`` cycle after ``hresetn`` rises.
     - medium
     - The host may return credits from the 8th ``clk`` edge after
       ``rst_n`` rises. The slave takes ``hresetn`` directly as a
       synchronous reset and holds ``ahb_hreadyout`` high in reset.
     - ``test=core_reset``, ``test=fabric_reset``
   * - S5
     - A seek of one block a cycle limits throughput. An 8 MiB message of
       131,072 aligned 64-byte blocks as 64 x 64 x 32 with a 128 KiB
       interval seeks up to 2,047 steps a packet, so eight handlers deliver
       about 12 GB/s (estimate) instead of 51.2 GB/s.
     - high
     - A seek step passes one block, a whole row from its start or a whole
       plane from its start, using the byte counts computed at commit. With
       eight slots the example takes a 256 KiB interval and then seeks at
       most 63 steps, each a whole row. Software factors long vectors with
       ``c0`` near 64.
     - ``test=workload``, ``test=ckpt_skip``
