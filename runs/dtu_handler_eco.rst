Handler ECO: zero-length skip
=============================

The ECO revision makes the walk pass a zero-length row or plane tail in the
step that leaves the block before it, so that no host write has every byte
enable low. It is built as a change to the routed handler of run 21, the
base that both levels were signed off with. This record covers the RTL,
the bench, the proof and the stage on the routed database. The ECO
revision's views, its top-level integration and its sign-off are not done
yet.

RTL, bench and proof
--------------------

The patches in ``eco/`` apply to a copy of the tree (``make eco-tree``). The
restructured walk gains one register, ``u_walk.before_zero``, loaded a step
ahead like the last-element flags from the block's position and the
length of its row's tail, and its level select takes ``last0 |
before_zero`` where it took ``last0``. The serial reference takes the same
term from the flag that it already derived. The plan allowed three flops;
one serves, because the tail lengths come from the slot copy, which stands
still during a walk.

============================================= ======================================
Check                                         Result
============================================= ======================================
``make eco-bench``, twelve runs               12 pass, 51.20 GB/s, latency bound met
``make eco-bench-base``, ECO bench on the     7 runs fail, on 140 zero-byte writes
base RTL                                      and nothing else
``make eco-walk-proof``, z3                   proved in 396 s, 4 of 4 points
                                              reached, mutant told apart at cycle 10
============================================= ======================================

The proof's miter gains one line for the new register, which has no
namesake in the serial walk: while a walk runs, ``before_zero`` equals the
serial form's ``next_zero``.

The stage on the routed handler
-------------------------------

``make eco-handler`` synthesizes the patched RTL with the base's script
and settings (20,394 cells, 6,759 registers), and
``flow/scripts/eco_scan_netlist.py`` carries the base's scan chains into
that netlist: each register takes its base scan flop and its scan input,
traced back through the base's buffers, and the new register goes at the
head of its first neighbour's link in the walk (ahead of
``u_walk.active``, which lengthens chain 0 of the handler by one flop to
3,379). The script also writes the lengthened chains' stitch report. The
router's netlist update then takes the netlist onto the routed base with
every other cell locked. Of 28,759 inputs of registers, blocks and output
ports, 5 get another signal. It brings 79 gates of the new netlist and
removes 2 cells, and proves 1,439 nets equal without giving up on any
(its report is in the tools' notes).

The new scan link, from ``before_zero`` straight to ``u_walk.active/SI``,
missed hold by 9.4 ps at the fast corner in a first trial, so the stage
puts two BUFx2 in front of that input. The new cells are legalized around
the locked ones, the changed nets routed again (0 router markers after
the sixth round), and fill and decap placed again.

``flow/checks/eco_count.py`` compares the base's and the ECO's DEF, fill,
decap and taps left out, and fails above 300 changed cells; ``make
eco-count-bad`` compares the placed base with the routed one (20,650 cells
changed), which must fail. The list is written to
``build/eco/dtu_handler/changes.tsv``.

======== ===== ==========================================================
Change   Cells Kinds
======== ===== ==========================================================
added    99    17 AND2, 14 INV, 10 FA, 8 XNOR2, 6 XOR2, 6 AO32, 6 AO21,
               5 NOR2, 5 AND5, 5 AND4, 3 OR2, 2 OR3, 2 AO33, 3 ties,
               OR5, OR4, AOI21, AO331, 2 BUFx2 (hold), the SDFHx1
removed  2     an INVx1 and a hold BUFx2
resized  0
moved    0
total    101   limit 300
======== ===== ==========================================================

The new register sits at (68.1, 47.3) um on the existing leaf
``clknet_leaf_3_clk``, whose buffer stands 20 um away and whose other eight
sinks lie 14 to 57 um off; no clock buffer was added. Its loads are 4 um
and, through the two hold buffers, 21 um away.

``make eco-handler-equiv`` proves the routed ECO netlist equal to the
patched RTL with scan_en and test_mode at 0 (the equivalence checker,
EQUIVALENT, in about 90 s). Its bad input, ``make
eco-handler-equiv-bad``, does not yet fail as it must: the checker gave no
answer (exit 2, no relation between the registers found) on each of three
damaged netlists, the zero-tail flag's D input tied low (a constant
register, 10 minutes), the first XNOR that the ECO added made an XOR (10
minutes), and the same with the reset ``rst_n`` named and held for two
cycles (budget of 870 s used up). This is a listed miss: the equivalence
of the ECO netlist stands only with a bad input that has not yet been seen
to fail.

Timing on sign-off's extraction (the open extractor in sign-off's setting,
functional constraints, one corner a session):

=============================== ============== ==============
Figure                          Base           ECO
=============================== ============== ==============
setup at SS, worst end          +46.3 ps       +46.3 ps
hold at FF, worst end           +11.4 ps       +10.9 ps
walk registers at SS, worst     +135.5 ps      +105.8 ps
                                (block_bytes)  (before_zero)
=============================== ============== ==============

Not done yet: the ECO handler's GDS and per-corner views, the top with
those views in its frozen routed database, the ECO sign-off configurations
with their [frozen] tables, the four sign-off runs, the scan shift
simulation with the lengthened chain, the hand-off views and the release.
