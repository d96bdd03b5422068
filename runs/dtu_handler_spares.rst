Spare cells and the metal-only ECO
==================================

The handler was laid out again with spare cells (run 66) in the outline,
pin places and floorplan of release 1.0, and the zero-length skip was made
on the routed result as a metal-only ECO (run 67). Both were signed off
with ``--record`` at commit ``b4938c5`` and later (records in
``runs/signoff.csv``).

Spares in the base
------------------

The spare stage after global placement put 399 cells in 19 clusters, 13 on
the 33 um grid and 6 over the walk engine, write split and request path
(``make handler-spares``, ``runs/dtu_handler_spares.txt``). They take
45.7 um2. After legalization the farthest register stands 33.7 um from a
cluster, and the widest cluster spreads 12.4 um from its centre. The
picture ``runs/dtu_handler_spares.png`` shows the spares in yellow and the
ones that the ECO uses in red.

A first layout left each spare TIEHI's output open. The ECO used seven of
them, and sign-off's frozen check then counted seven cells added, because a
cell without a connected signal pin is left out of the start netlist. Each
spare TIEHI now drives a net of its own, and the handler was laid out again.

=================================== ============== ==============
Base handler at sign-off            Release 1.0    With spares
=================================== ============== ==============
setup at SS, worst end              +46.4 ps       +51.7 ps
hold at FF, worst end               +11.3 ps       +18.5 ps
walk registers at SS, worst         +135.5 ps      +113.1 ps
step registers at SS, worst         +170.3 ps      +169.6 ps
power on the workload               22.06 mW       22.12 mW
cell area                           4,650.5 um2    4,572.6 um2
timed ends                          29,941         29,979
=================================== ============== ==============

The walk rows come from ``make walk-timing-routed`` on each sign-off run's
SPEF. The scan shift simulation passes through both chains with the spare
flops in them (3,388 and 3,387 flops, 0 mismatches), and the SLVT share is
1.48%.

Metal-only ECO
--------------

``make eco-handler`` finds the patch on a scratch copy of the base (the
spares taken out, the netlist update on the synthesized ECO netlist): 98
cells, one new register and three base inputs that move to another driver.
Synthesis maps the patch onto the spares' functions against the base's
arrival and required times at its ports, and the stage lays it onto the
spares in rounds, each routed and timed on the forecast's extraction.

The stage was built over three attempts, the first two on the first base:

============================================= =============== ============
Attempt                                       Setup at SS     Slew over
                                              (forecast)      320 ps
============================================= =============== ============
patch mapped without timing, spares by wire   -433.9 ps       12 pins
length (157 gates)
the same, nets weighted by lateness           -340.2 ps
patch mapped against the base's timing (168   -44.4 ps        12 pins
gates)
the same, nets weighted by lateness           +55.0 ps        12 pins, 24 at
                                                              sign-off
spares kept, slow nets through spare buffers  +64.5 ps        0
============================================= =============== ============

The first attempt's worst path ran from the checkpoint SRAM through twelve
spares in six clusters, with up to 270 ps of slew between them. Timing the
patch's synthesis moved the late SRAM inputs next to the register, and
weighting the late nets drew their gates together.

On the relaid base the stage closes in its third round (run 67):

=========== =============================================== ========= ======
Round       What it does                                    Setup     Slew
                                                                      over
=========== =============================================== ========= ======
1           spares by wire length                           -176.5 ps 12
2           nets weighted by round 1's lateness             -25.5 ps  23
3           round 2's spares kept where they had 20 ps to   +36.0 ps  0
            spare, the rest placed again, slow nets
            buffered
=========== =============================================== ========= ======

A later round only runs while setup or slew is not met, up to eight. The
new register takes a spare flop, which stays on its chain and clock leaf,
and the patch stays off the chains on the scratch copy. With it on a chain,
one base hold buffer of the old link was left dead and
``u_walk.active``'s scan input undriven, which sign-off's structure check
found.

Spares used and left (``build/eco/dtu_handler_metal/spares.txt``):

========== ====== ==== ====
Function   Spares Used Left
========== ====== ==== ====
AOI21x1    38     24   14
AOI22x1    19     11   8
BUFx4      38     11   27
INVx2      38     21   17
NAND2x1    57     39   18
NOR2x1     57     36   21
OAI21x1    38     16   22
OAI22x1    19     8    11
SDFH       19     1    18
TIEHIx1    19     7    12
XNOR2x1    19     19   0
XOR2x1     19     13   6
========== ====== ==== ====

42 of the 198 gates stand on a larger gate with inputs tied (a NAND2 on an
AOI21, say), and every XNOR2 is used: the excess XNOR2 gates became an XOR2
and an inverter. No base cell is left dead.

=================================== ================ ================
ECO handler at sign-off             Release 1.0      Metal-only
                                    (all layers)
=================================== ================ ================
cells added, removed, resized,      99, 2, 0, 0      0, 0, 0, 0
moved
nets rerouted                                        334
setup at SS, worst end              +46.35 ps        +35.7 ps
hold at FF, worst end               +10.89 ps        +18.5 ps
walk registers at SS, worst         +112.4 ps        +72.5 ps
step registers at SS, worst         +153.9 ps        +132.6 ps
power on the workload               22.06 mW         22.13 mW
=================================== ================ ================

Sign-off of the ECO configuration passes 29 checks, among them ``frozen``
with ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline``, the goals of zero changed cells, and the planted fault. The
walk registers lose 40.6 ps against the base, on the path through the
spares to ``u_walk.block_bytes``.

Masks
-----

``make masks-handler`` compares the two revisions' GDS layer by layer:
every one of the 16 base layers is identical, M1 and V0 too, and M2 to M6
and V1 to V5 differ. ``make masks-bad`` shows the check failing on a copy
with one cell moved by a site (13 base layers differ) and one resized (14),
and passing on an unchanged copy and on one with a via moved.

Not done
--------

The all-layer stage, kept for changes that the spares cannot serve
(``ECO_METHOD=all-layer``), was run once on the spare base (101 cells, the
spares taken out) and not signed off.
