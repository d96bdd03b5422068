Bouar-DTU integration notes
===========================

Bouar-DTU is delivered as a hardened L-shaped block (``dtu_top``) that fits
around the NIC's host interface block, which sits in its notch. Inside it, eight copies of the
hardened handler partition (``dtu_handler``) and the top logic are already
placed, routed and timed. You connect its ports, feed its clocks, resets and
supplies, and program it over AHB-Lite. The ports, registers and reset rules
are in the interface specification. The plan of the design, with its
floorplan and clocking, is the Bouar-DTU specification.

Revisions
---------

Two revisions of the block are delivered. They differ only inside the
handler's walk engine, so pins, outline, clocks, budgets and registers are
the same, and so are the top's routed layout and netlist. The ECO revision
is wired onto spare cells that the base already holds, so the two share
every base layer and differ in metal and via layers only (see Spare cells
and later changes).

================ ============================= ================================
Revision         Host interface stepping       At the ports
================ ============================= ================================
base             the current stepping, which   a zero-length block of a
                 accepts a zero-byte write     datatype gives one host write
                                               with every ``hw_be`` bit low
ECO              the next stepping, which      no host write has every
                 rejects zero-byte writes      ``hw_be`` bit low
================ ============================= ================================

In both revisions every byte of a packet is written once, in ascending
packed order, to the same host address. Completions and the message byte
counts are the same, because a zero-length write adds no bytes. A datatype
without zero-length tails gives the same writes in the same cycles. Where a
datatype has zero-length tails, the ECO revision makes fewer host writes,
and so takes fewer ``hw_credit`` credits, and its packets may finish a
cycle earlier for each tail that they pass. The walk rule of each revision
is under Packet walk in the interface specification.

Hand-off views
--------------

Each revision comes with these views, built by the Makefile from a clean
checkout (``make handoff``, or ``make signoff``, which also signs both
revisions off). They are written to ``build/handoff/REVISION/LEVEL/``, with
``REVISION`` being ``base`` or ``eco`` and ``LEVEL`` being ``dtu_top`` or
``dtu_handler``, and each folder holds a ``SHA256SUMS`` list of its files.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - View
     - File
     - Use
   * - GDS
     - ``LEVEL.gds``
     - the top's GDS contains the handlers, merged with the kit's cells
   * - LEF abstract
     - ``LEVEL.lef``
     - outline, pins, routing blockages up to M7 and the M8 and M9 supply
       straps of the top
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one view for each corner below, each written with only that corner
       loaded
   * - Verilog netlist
     - ``LEVEL.v``
     - routed netlist with scan stitched, for gate-level simulation and
       equivalence
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed layout, for flat timing
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - one file for each mode, functional and scan shift, that stands alone

The two revisions' views of a level differ as follows:

================= =============================================================
Level             Views that differ between the revisions
================= =============================================================
``dtu_handler``   GDS, netlist, SPEF and Liberty. The LEF abstract is the same
                  file.
``dtu_top``       GDS, because it contains the handlers, and Liberty, whose
                  arcs through a handler follow its views. The LEF, netlist
                  and SPEF of the top are the same.
================= =============================================================

Each SDC file holds the mode's constraints as the timer applies them on
the routed level, with numbers only and no script to source. The port
budgets are written with the clock's reference pin (``-reference_pin``), a
register clock pin inside the block, so that they count from the clock's
arrival at the block's port registers, as described under Clocks. The
delays were evaluated at the SS corner. Each file was read back alone and
gave the same slacks as the constraints it came from.

The SRAMs inside the block are the kit's ``fakeram`` macros, whose Liberty is
typical only. Any figure that rests on them, including the arcs of the
block's Liberty views that pass through an SRAM, is an estimate.

======== ======================== ============================================
Corner   Conditions               Used for
======== ======================== ============================================
SS       slow, 0.63 V, 100 C      setup in both modes, the slow Liberty view
FF       fast, 0.77 V, 0 C        hold in both modes, the fast Liberty view
TT       typical, 0.70 V, 25 C    power and static IR drop
======== ======================== ============================================

ASAP7 has one extraction rule set, so the three SPEF files hold the same
extraction. The Liberty views were timed on that extraction.
The uncertainties and derates are under Clocks, resets and crossings in the
Bouar-DTU specification.

Spare cells and later changes
-----------------------------

Both levels hold spare cells in clusters, as planned under Spare cells in
the Bouar-DTU specification. Each cluster has two ``INVx2``, two ``BUFx4``,
three ``NAND2x1``, three ``NOR2x1``, two each of ``AOI21x1`` and
``OAI21x1``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and
``XNOR2x1``, a scan flop (in the handler only), a spare ``TIEHIx1`` and
the ``TIELOx1`` that ties the cluster's inputs. The count of each master is in
``runs/dtu_handler_spares.txt`` and ``runs/dtu_top_spares.txt``.

========= ======== ======== =================================
Level     Clusters Spares   Farthest register from a cluster
========= ======== ======== =================================
handler   19       399      33.7 um
top       41       820      63.9 um, no spare flop
========= ======== ======== =================================

A spare flop is a sink of an ordinary clock leaf and a link of a scan
chain from the start, with its data input tied low, so it shifts and
captures like any other flop.

The ECO revision wires in 199 of the handler's spares, the new register
among them, takes a constant 1 from seven spare TIEHI cells, and leaves
every cell of the base where it was. Its masks differ from the base's in the metal and
via layers that the comparison of the two revisions' GDS lists, and share
every other layer (``make masks``, see the README).

To make a later change in metal only:

#. Write the change as a patch to the RTL, as ``eco/zero_skip.patch`` is,
   and list it in ``eco/apply.sh``.
#. Run ``make eco-handler``. The stage finds the patch on a scratch copy of
   the routed base, maps it by synthesis onto the spares' functions
   against the base's arrival and required times, assigns each gate to a
   free spare by wire length, routes, and assigns again, weighing each net
   by how late its gates came out. A third round drives every net that
   came out over the slew target through a spare buffer. The spares used
   and left are written to ``build/eco/dtu_handler_metal/spares.txt``.
#. Run ``make signoff-handler-eco``. Sign-off proves the ECO netlist equal
   to the patched RTL, checks that no cell was added, removed, resized or
   moved, and times the result.
#. Run ``make masks`` to list the layers that differ from the base.

If a function runs short near the change, or timing is not met on the
spares, ``make eco-handler ECO_METHOD=all-layer`` makes the change with
new cells instead. That needs a full mask set, and it gives up the spares.

Placement and supplies
----------------------

The block's bounding box is 650.1 x 459.3 um with a notch of 485.1 x
144.7 um at its north-east corner for the host interface block. The block routes signals on M1 to M7 and carries its
supplies on M8 and M9, so no chip-level wiring can cross it. The ``hw_``
pins face the host interface block across the notch's two inner edges,
beside the inside corner. Keep the host interface block's
registers for these ports close to that corner, because the output budget
leaves 625 ps outside the block.

Static IR drop may be 3% of the supply on each rail. The block's grid,
from the bumps to the cells, is allowed 3% in total: 2% in the top's M8 and
M9 mesh down to the handlers' pins and 1% inside each handler. The top's
analysis feeds the grid at a flip-chip bump pattern, and your bump map over
the block must be at least as dense, or the top's share is exceeded. The
drop that your package and chip grid add up to the bumps is outside the
block's budget.

Clocks
------

The block has two clocks, which are asynchronous to each other. ``clk``
runs the payload, fill, host write and completion ports and the handlers.
``hclk`` runs the AHB-Lite slave and the slot staging registers. Their
periods, and the scan shift mode in which both run at 10 ns, are given under
Clocks and resets in the interface specification. Each clock has a separate
tree inside the block, built and balanced with the handlers' trees.

The port budgets below count from the mean arrival of the clock at the
block's port registers, not from the clock pin. The Liberty views are
measured from the clock pin, so their arcs include the insertion delay of the
block's tree. If your tree delivers the clock to your registers on these
ports at that same mean arrival, the budgets are what you have outside the
block. Expect an insertion delay of a few hundred picoseconds at SS (an
estimate before layout). No latency relation between ``clk`` and ``hclk`` is
needed, because all paths between them cross a synchronizer or a held
handshake.

Ports, edges and budgets
------------------------

Every port is registered at the boundary with no logic between the pin and
the flop. The exceptions are the AHB-Lite address-phase inputs (see
Top-level ports in the interface specification) and the four handshake
outputs that fall with the reset (see Clocks and resets). Inputs are timed
with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 17 17

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``pl_``
     - west edge of the long arm, beside the hub
     - ``clk``
     - 560 ps
     - 625 ps (``pl_ready``)
   * - ``ck_``
     - south edge, below H0
     - ``clk``
     - 500 ps
     - 625 ps (``ck_credit``)
   * - ``hw_valid``, ``hw_addr``, ``hw_credit``
     - notch's west edge, beside the inside corner
     - ``clk``
     - 560 ps (``hw_credit``)
     - 625 ps
   * - ``hw_data``, ``hw_be``
     - notch's south edge, beside the inside corner
     - ``clk``
     -
     - 625 ps
   * - ``cpl_``
     - south edge, below H0
     - ``clk``
     -
     - 440 ps
   * - ``ahb_``
     - south edge, below H0
     - ``hclk``
     - 1,000 ps
     - 1,000 ps

The other ports (clocks, resets, ``scan_``, ``test_mode``) are on the south
edge below H0. The scan and test ports and ``hresetn`` get half the period
of their clock. ``rst_n`` is asserted without a clock and released through
synchronizers, so it has no input budget. In scan shift mode every port
gets half of 10 ns.

Reset sequencing
----------------

At power-up, follow these steps:

#. Hold ``rst_n`` and ``hresetn`` low with both clocks running, for at least
   the minimum lengths given under Clocks and resets in the interface
   specification.
#. Release ``hresetn`` synchronously to ``hclk``, as AHB-Lite requires. The
   slave answers an access in the first ``hclk`` cycle after the release.
#. Release ``rst_n``. The block returns four checkpoint fill credits on
   ``ck_credit``, one a cycle.
#. Once the block may take credits (see Clocks and resets in the interface
   specification), return your host write buffer depth on ``hw_credit``,
   one pulse for each credit.
#. Read ``CORE_STATUS`` until bit 0 is set before you access a core register.
   Until then such an access gets an ERROR response.

You can reset each domain alone, in mid-traffic, and the outcome is given
under Clocks and resets in the interface specification. In practice:

* After ``rst_n`` alone, the core has lost its slots, checkpoint entries,
  message registers and interval, while the slot staging registers on
  ``hclk`` still hold what you last wrote. Write ``INTERVAL`` and the
  message registers again, write each ``SLOT_COMMIT`` to commit the staged
  slots again, refill the checkpoint entries, and return the whole host
  buffer depth as credits. Packets that were in flight are lost and the
  byte counters are cleared, so send the unfinished messages again.
* After ``hresetn`` alone, only the staging registers and the slave are
  cleared. The core keeps running with the slots it holds. Write all six
  staging registers of a slot before you commit it again.

Programming
-----------

The register map is under AHB-Lite registers in the interface
specification, and the descriptor and fill formats are under Descriptor
slots and Checkpoint fill link. Program the block in this order:

#. Write ``INTERVAL``. This invalidates every checkpoint entry, so do it
   first and refill afterwards if you change it later.
#. For each datatype, write its slot's six staging registers and then
   ``SLOT_COMMIT``. An ERROR response means the descriptor was refused and
   the slot kept its old contents. A commit invalidates the slot's entries.
#. Send the slot's checkpoint fills, computed from the same descriptor.
#. For each message, write ``MSG_BASE_LO``, ``MSG_BASE_HI`` and
   ``MSG_BYTES``. The write to ``MSG_BYTES`` clears the message's byte
   counter.
#. Send the message's packets. A completion is raised when the counter
   reaches ``MSG_BYTES``, and the counter then starts again from zero, so a
   message ID can be reused for the same buffer and size without further
   writes.

A commit while packets of the slot are in flight changes only packets whose
header arrives later, and it clears the slot's entries. Refill the slot
before you send packets that need them.

Checkpoint entries
~~~~~~~~~~~~~~~~~~

With ``NUM_SLOTS`` = 8 each slot has 32 entries, so one slot covers packed
offsets below 32 times the interval. Choose the smallest interval that
covers your largest message. Entry ``k`` describes the walk at packed
position ``k`` times the interval: the block that holds that byte, its start
and its row's start as offsets from the message base, the bytes left in the
block, and the three indices. A packet whose entry was not filled is
dropped and logged as error code 3, so fill all entries that a packet can
start in.

Factoring long vectors
~~~~~~~~~~~~~~~~~~~~~~

A packet's walk starts at its entry and seeks to its first byte. Each seek
step passes one block, or one whole row from the row's start, or one whole
plane from the plane's start, and each step adds a cycle of latency (see
Latency in the interface specification). Factor a long vector over the
three levels with ``c0`` near 64. Where the row's byte count allows, choose
an interval that is a multiple of it, so that each entry falls at a row
start and the seek passes whole rows before it passes single blocks.

For example, a vector of 131,072 blocks of 64 bytes at a stride of 128 bytes
(an 8 MiB message) is programmed as:

========= ======= ============= ==================
Level     Count   Block length  Stride
========= ======= ============= ==================
0         64      64            128
1         64      64            8,192
2         32      64            524,288
========= ======= ============= ==================

A row then holds 4,096 bytes and a plane 262,144. With ``INTERVAL`` = 18
(256 KiB) the message needs all 32 entries, and entry ``k`` falls at the
start of plane ``k``. Its block and row offsets are both ``k * 524,288``,
the bytes left are 64, and the indices are 0, 0 and ``k``. A packet's seek
then takes at most 63 steps, each a whole row.

Factored as 2,048 x 64 x 1 instead, a row would hold 128 KiB and each
interval two rows, so a seek could need a row step and then 2,047 block
steps. In a stream of 4 KiB packets a handler has about 512 cycles for each
packet, so such a seek would bring the rate far below 51.2 GB/s.

Errors
~~~~~~

``ERR_FLAGS`` collects one sticky flag for each error code, cleared by
writing 1 to it, and ``ERR_LAST`` holds the message and code of the last
packet error. Codes 1 to 3 mean the packet had no usable slot or checkpoint
entry, so it wrote nothing. Code 4 means the datatype ended inside the packet,
so its message will not reach ``MSG_BYTES`` through that packet.

Scan
----

The block has 20 scan chains on ``scan_in`` and ``scan_out``, assigned as
given under Top-level ports in the interface specification. Shift with
``scan_en`` and ``test_mode`` at 1. The netlist of each revision has the
chains stitched.

========== ================= ======================================
Chains     Runs through      Flops, both revisions
========== ================= ======================================
0 to 15    the handlers'     3,388 on even chains, 3,387 on odd
           chains 0 and 1    ones, the handler's spare flops among
                             them
16 to 18   the top, ``clk``  4,680 each
19         the top, ``hclk`` 1,720
========== ================= ======================================

The longest chains hold 4,680 flops, so a load at 10 ns takes 46.8 us. The
ECO revision's new register is a spare flop that was on a chain of each
handler from the start, so both revisions have the same chains. The kit's
scan flops have only an inverting output, so generate the test patterns
from the netlist.
