Handler routing, views and sign-off
===================================

The handler is routed on M2 to M6 with the clock on M4 to M6, filled, and
streamed to GDS with the SRAMs as empty cells. ``make handler-abstract``
then writes its LEF and one Liberty view for each corner. Runs 8, 11 and 16
to 18 went through all stages. Runs 12 to 15 were stopped at global or
detailed routing, because each tried one idea against global routing
overflow. Run 18 is the layout that stands in
``build/dtu_handler/results/asap7/dtu_handler/base``, and the picture
``dtu_handler_6_final.png`` shows it routed, without the supply grid.

Global routing
--------------

Every routed run ends with no gcell edge short of real tracks, and the
detailed router finishes with no violation. A few gcell edges (3 to 12)
still end one track over the derated capacity, which keeps a quarter of each
layer back for the detailed router. They all lie within 10 um west of the
east payload SRAM, between y = 15 and 23 um, where the high payload bytes
reach the SRAM's pin column. Run 18's first global route:

::

  M3              450712        148688           32.99%             0 /  1 / 10
  M5              436098        117189           26.87%             0 /  1 /  3
  Total          1807272        449439           24.87%             1 /  2 / 14

These ideas were tried and dropped, because none took the count to zero:

=== ============================================ ================= ==========
Run Change                                       Edges over        Kept
=== ============================================ ================= ==========
11  none (reference)                             3                 yes
12  cells at most 40% dense 6 um in front of     5                 no
    each SRAM pin edge in global placement
13  ``PLACE_DENSITY`` 0.54 in place of 0.58      4                 no
14  a fifth in place of a quarter kept back on   2                 no
    M3 and M5
15  no pins within 6 um of an SRAM pin edge      3                 no
=== ============================================ ================= ==========

Run 13 also needed 4,634 hold buffers after the tree and lost 6 ps of setup,
and run 14 only moved the ruler, so neither was worth keeping.

Supply drop
-----------

The first complete sign-off (run 16) measured 1.35% of static drop on VDD
and 1.16% on VSS, against the handler's share of 1%. The worst point was the
address queue's supply pin at (61.8, 76.9) um, while no standard cell
dropped more than 0.3%. The register file is 8.4 um wide and the core
grid's M5 straps are 5.4 um apart, so the current of its 1.5 mW flowed along
about a micron of its thin M4 rails to the nearest strap. Run 17 adds a grid
of M5 straps every 1.08 um over the register file, joined to its M4 rails
and to the M6 straps. The drop fell to 0.29% on VDD and 0.30% on VSS.

Cell bar
--------

The flow bars the weak ``x1p`` and ``xp`` cells, but only the stages that
set the bar themselves kept to it. The floorplan stage resizes for setup
and took 3,132 of them, and the setup repair after detailed placement took
3,218 more, 1,348 of them delay cells (``HB1xp67``). One delay cell sat
after a flop's ``QN`` in a scan chain, and the floorplan check, which
follows a chain through buffers and inverters only, failed on run 17. From
run 18 on, the floorplan hook and the placement repair hook set the bar, and
the layout holds no such cell but the fill. The floorplan check then passes
all 17 rules. Sign-off's setup slack rose from 55 to 146 ps, and its hold
slack fell from 15 to 8 ps.

Timing views
------------

Each corner's view is written by a session that has only that corner's
libraries, from the functional constraints without ``set_driving_cell``.
The clock-to-output of ``req_valid`` shows that each view carries its own
corner:

======== ============ =========== ================================
Corner   Setup slack  Hold slack  ``req_valid`` clock to output
======== ============ =========== ================================
slow     +126.8 ps    +18.6 ps    476 to 777 ps
typical  +375.0 ps    +9.1 ps     321 to 509 ps
fast     +435.0 ps    +2.7 ps     235 to 362 ps
======== ============ =========== ================================

The slacks are those of the view sessions of run 18. They differ from
sign-off's, because the sessions read the flow's own extraction and leave
out the drivers, whose delay helps hold on the input paths. Sign-off
extracts the layout again and reads the constraints with the drivers.

Results
-------

============================== ========= ========= ========= ========= =========
Figure                         Run 8     Run 11    Run 16    Run 17    Run 18
============================== ========= ========= ========= ========= =========
``NUM_SLOTS``                  4         8         8         8         8
Cells (taps and fill left out) 24,951    28,575    28,561    27,752    28,956
Cell and macro area (um2)      8,551     9,334     9,327     9,263     9,412
Utilization of the core        55.5%     56.0%     56.0%     55.6%     56.5%
Hold buffers, tree             2,625     4,699     4,697     3,799     4,689
Hold buffers, global route     1,071     373       379       379       822
Edges over derated capacity    7         3         9         5         12
Router violations              0         0         0         0         0
Setup, flow, slow corner       +70.2 ps  +58.3 ps  +56.1 ps  +42.0 ps  +56.3 ps
Hold, flow, fast corner        +13.3 ps  +14.9 ps  +16.4 ps  +15.6 ps  +14.0 ps
Setup, sign-off                +111.1 ps +113.3 ps +95.2 ps  +55.5 ps  +145.7 ps
Hold, sign-off                 +12.5 ps  +16.3 ps  +15.7 ps  +14.8 ps  +8.1 ps
Port skew, sign-off (62.5 ps)  78.5 ps   28.4 ps   27.4 ps   25.7 ps   28.3 ps
============================== ========= ========= ========= ========= =========

In run 18 the worst setup path at sign-off runs from
``u_walk.block_offset[0]`` to ``u_split.piece_addr[30]`` at the slow corner.
The worst hold path runs from the input ``pkt_data[476]`` to
``in_data[476]`` at the fast corner, with the input's budget of 0 ps after
the mean clock arrival. The shift mode has 4.4 ns of setup slack at 10 ns
and the same hold slack as the functional mode.

Run 11 failed the electrical check on ``scan_out[0]``: the layout had put a
delay cell at that port, which the second chain stitch did not take for a
buffer, so it tied the port to the last flop and left the delay cell without
a load. The stitch now takes ``HB1`` to ``HB4`` cells as port buffers too.

Sign-off
--------

The whole sign-off of run 18 was made twice. The first run, with
``--record``, put its figures into ``runs/signoff.csv`` and ended in
``SIGNOFF FAIL`` only because ``signoff/pending`` still held a row for the
mutants, which now passed. With that row removed, the second run ends in
``SIGNOFF OPEN``: 27 checks pass, six are not applicable (frozen, antenna,
rebuilt, levels, goals, faults), and one item fails and stands in the
pending list:

======================= =====================================================
Item                    Figure and cause
======================= =====================================================
``structure``           ``fill_data[121]`` to ``[123]`` and ``[127]`` unread.
``:unread_input``       With 8 slots the checkpoint table reads its entry
                        index from bits 116 to 120 and its slot from bits 124
                        to 126, so the RTL leaves these bits unused.
======================= =====================================================

Mutants failed on runs 16 and 17 (70% of all, 65% of control) and passed on
run 18 (90% and 85%) once the bench had grown, so their rows were taken out
again. The record check passes against the recorded figures. These checks
passed on run 18 as well:

================= =============================================================
Check             Figure
================= =============================================================
bench, gatesim    15 and 24 items, through the top's bench
equiv, rtl        proved with ``scan_en`` held at 0, scan outputs left out
slack             setup +145.7 ps, hold +8.1 ps, shift setup +4.4 ns at 10 ns
clocks            port skew 28.3 ps of 62.5, clock slew 26 ps of 60
electrical        13 items, a buffer at every port
routing           0 router violations, 0 opens, 0 shorts, nothing above M6
drc, lvs          0 violations (15,800 markers of rules that stock blocks break)
power, ir         22.3 mW (17.8 mW of it the SRAMs' fixed share), drop 0.30%
placement         utilization 56.5%, every cell within 30 um of a tap
================= =============================================================

Not done or not checked
-----------------------

* Hold at sign-off keeps 8.1 ps on the input ports, where the flow saw
  14 ps. A larger hold margin was not tried.
* The chains were not flushed in simulation.
* DRC ran on 39 of the 192 windows of the die, as sign-off draws them.
