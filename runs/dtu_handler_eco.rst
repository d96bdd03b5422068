Handler ECO: zero-length skip
=============================

The ECO revision makes the walk pass a zero-length row or plane tail in the
step that leaves the block before it, so that no host write has every byte
enable low. It is built as a change to the routed handler of run 21, the
base that both levels were signed off with. This record covers the RTL,
the bench, the proof, the stage on the routed database and the ECO
handler's views. Its sign-off at both levels is in ECO sign-off, in
``runs/``.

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

The netlist update hung the new register on ``clknet_leaf_3_clk``, the net
next to the clock root that drives two buffers of the tree, four clock gates
and an SRAM. In a first sign-off of that layout its clock pin saw 58.4 ps of
slew at the typical corner (limit 60 ps), and the clock skew rose from
49.7 ps to 129.3 ps. The stage now moves the new register to the leaf of its
nearest register whose leaf clocks registers only and reaches the clock
port through buffers alone: ``clknet_leaf_54_clk``, which clocks
``u_walk.first1`` 4.1 um away and 18 other registers. A first version of
that step took the nearest leaf of any kind, a gated leaf of the slot
registers, so it now traces each leaf back to the port. Both nets are routed
again, with 0 router markers after the last round. At sign-off the clock
slew is 33.3 ps and the skew 54.7 ps, as in the base within 5 ps. No clock
buffer was added.

``make eco-handler-equiv`` proves the routed ECO netlist equal to the
patched RTL with scan_en and test_mode at 0 (the equivalence checker,
EQUIVALENT, in 9 s). Its bad input, ``make
eco-handler-equiv-bad``, does not yet fail as it must: the checker gave no
answer (exit 2, no relation between the registers found) on each of three
damaged netlists, the zero-tail flag's D input tied low (a constant
register, 10 minutes), the first XNOR that the ECO added made an XOR (10
minutes), and the same with the reset ``rst_n`` named and held for two
cycles (budget of 870 s used up). Its random runs made registers differ
but reached no port, because the damage shows only in a walk over a zero
tail, after a slot is programmed and a packet arrives. This stays a listed
miss. The ECO sign-off configuration plants the matching fault instead: an
RTL whose zero-tail flag has lost its input cone, against which sign-off's
rtl check must find the ECO netlist different, and does (``u_walk.before_zero``'s
next state differs).

Timing of the routed ECO handler: the worst ends from the two sign-off
records, and the walk's registers on each sign-off run's SPEF (functional
constraints, one corner a session, ``make walk-timing-routed``):

=============================== ============== ==============
Figure                          Base           ECO
=============================== ============== ==============
setup at SS, worst end          +46.43 ps      +46.35 ps
hold at FF, worst end           +11.28 ps      +10.89 ps
walk registers at SS, worst     +135.5 ps      +112.4 ps
                                (block_bytes)  (block_bytes)
step registers at SS, worst     +170.3 ps      +153.9 ps
=============================== ============== ==============

Views
-----

``make eco-handler-final`` runs the router's final report and the GDS merge
on the ECO database in a flow variant of its own (``eco``), and ``make
eco-handler-abstract`` writes the Liberty view of each corner in a session
of its own and the abstract, which must equal the base's byte for byte, and
does. The SRAMs' and cells' GDS are merged as in the base.

=================================== ===========================================
Own check on the ECO handler        Result
=================================== ===========================================
scan shift, ``make                  2 chains of 3,379 and 3,378 flops, 0
eco-handler-scan-shift``            mismatches, lengths as the stitch report
SLVT share, ``make eco-vt-share``   0.92% (267 cells)
cells changed, ``make eco-handler`` 101 (99 added, 2 removed), limit 300
=================================== ===========================================
