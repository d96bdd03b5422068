Top-level placement
===================

These runs took the top netlist (``make synth-top``) through the floorplan
and placement of ``dtu_top`` with the functional constraints at the slow
corner, and then through a trial global route. Runs 1 to 5 used interim
handler views that the script behind ``make top-handler-view`` wrote from
the placed handler of ``NUM_SLOTS`` = 4 (149.3 x 110.5 um), with ideal
clocks and placement parasitics inside the handler, so their slacks are
estimates. From run 6 on, the top reads a copy of the routed handler's
abstract and slow view (``NUM_SLOTS`` = 8), kept in
``build/top_pd/handler_routed`` so that the runs did not change while the
handler was rebuilt. The handler flow's views written later have the same
abstract and a new slow view, on which the top was not run again. Every
slack here is with ideal clocks, and hold waits for the clock tree.

To repeat the final run, you give that folder on the command line:

::

  make top-floorplan top-place top-timing top-global-route \
    HANDLER_VIEW_DIR=$PWD/build/top_pd/handler_routed

Without it, the flow takes the handler flow's own views if both the
abstract and the slow view exist, and the interim views otherwise.

Outline
-------

The outline is derived from the handler's abstract by the floorplan hooks,
so a new handler size moves everything. With the routed handler of
154.895 x 114.606 um you get these sizes. Handler edges lie on the
placement site (0.054 um) in x and on the row pitch (0.27 um) in y, which
rounds some sizes up.

=========================== ============================= ==========
Item                        Rule                          Result (um)
=========================== ============================= ==========
South strip                 45 um                         0 to 45.09
First row (H0 to H3)        one handler high              45.09 to 159.70
Channel between the rows    10 um                         to 169.83
Second row (H4 to H6)       one handler high              169.83 to 284.44
North strip                 30 um                         284.44 to 314.55
H7, above the hub           one handler high              314.55 to 429.16
Top strip                   30 um                         to 459.27
Columns                     handler width + 10 um channel x = 0, 164.92,
                                                          329.83, 494.75
Bounding box                                              649.67 x 459.27
Strip beside H7             10 um                         154.90 to 164.92
Notch                       east of that strip, above the (164.92, 314.55)
                            north strip                   to the corner
=========================== ============================= ==========

The notch takes 23.5% of the bounding box. Every channel between handlers
is 10.02 um wide, and 10.13 um between the rows. The hub is the area
between H0 and H7 west of the second row, 154.9 x 154.9 um.

The notch has no rows, a hard placement blockage and a routing obstruction
on every routing layer, M1 to M9. On M1 and M2 the obstruction starts
0.036 um higher, because otherwise the rails of the row below the notch
are cut and its taps lose VDD. Rows stand only in the strips, the hub and
the channel between the rows. The channels between columns have none.

Pins
----

The pins are placed by script on tracks, every other pin on each of two
layers, with each layer's share spread evenly over the stretch.

================================================= ===== ==================== ====== =========================
Pins                                              Count Edge                 Layers Stretch
================================================= ===== ==================== ====== =========================
``pl_``                                           651   west, beside the hub M4, M6 y = 160.7 to 313.6
``hw_valid``, ``hw_addr``, ``hw_credit``          50    notch's west edge    M4, M6 20 um up from the corner
``hw_data``, ``hw_be``                            576   notch's south edge   M5, M7 120 um east of the corner
``ck_``, ``cpl_``, ``ahb_``, clocks, resets, scan 268   south, below H0      M5, M7 x = 1 to 153.9
================================================= ===== ==================== ====== =========================

Power grid
----------

The strips have the handler's own M1 and M2 rails and M5 and M6 straps at
a 5.4 um pitch. Above them, M7 straps (0.544 um, one pair every 10.8 um)
run over everything and cross the handlers' M6 straps, and an M8 and M9
mesh (1.6 um, one pair every 21.6 um) carries the supply. The M9 straps are
the level's supply pins. The V6 and V8 arrays get the wider cut pitches
that sign-off needs (0.078 and 0.114 um). No grid lies in the notch. The
drop was not analysed.

How placement works
-------------------

Placement runs in these steps:

#. Placement regions hold the merge stages in the north strip, one per
   column, the hub's merge stage below H7's request pins, the host port at
   the inside corner, the south distribution registers in the south strip,
   and the ingress and the hub's distribution registers in the west of the
   hub. Only registers and clock gates keep their unit's name, so each
   unit takes the logic in front of its registers along.
#. The placer keeps every other cell out of a region, so the regions exist
   during global placement only. The placer adds no buffers there, and
   ports get none of their own.
#. After global placement one buffer per column is put in the south strip
   under each broadcast net to H1 to H6 (802 nets, 2,406 buffers), so that
   each column's two handlers take their own branch over the first row.
   Each net from the hub to the south strip east of H0 gets a pair of
   repeaters, one at the hub's south edge and one in the south strip
   straight below (808 nets), spread evenly over H0's width.
#. Repair follows, then setup repair before legalization and once more
   after it.

Runs
----

WNS is the worst setup slack at the slow corner, and hold the worst hold
slack with ideal clocks. Overflow is the router's total overflow in tracks
after the trial global route. Area is the standard cell area without the
handlers, and cells count the instances with taps, without the handlers.

=== =============================================== ===== ====== ========== ======= ======== ======== =======
Run Change                                          Stage WNS ps TNS ps     Hold ps Overflow Area um2 Cells
=== =============================================== ===== ====== ========== ======= ======== ======== =======
1   first outline, regions over the hub and strips  place failed n/a        n/a     n/a      n/a      n/a
2   rows only in the strips and hub                 place -4,628 -9,009,531 -21     n/a      18,189   164,425
3   regions hold their logic, global placement only place -1,287 -46,965    -21     n/a      9,895    72,441
4   rows between the rows, repair after repair      place -68.1  -121.7     -21     n/a      10,608   77,316
5   repair again after legalization                 place -62.1  -124.8     -21     239,340  10,417   76,103
6   routed handler, M7 margin 0.10                  place +33.6  0          n/a     149,163  n/a      n/a
7   column buffers                                  place +26.9  0          -21     129,039  10,743   76,458
8   ingress and hub distribution west, first try    place -3.9   -3.9       -0.1    140,988  11,205   83,832
9   run 7 on the new netlist                        place +47.6  0          -21     99,989   10,630   79,046
10  hub merge stage below H7                        place +31.7  0          -21     77,989   10,322   78,471
11  ingress and hub distribution west again         place +34.5  0          -0.1    60,993   11,059   85,722
12  south distribution below H0                     place +28.8  0          -0.0    106,526  11,159   82,867
13  run 11 again                                    place +34.5  0          -0.1    60,993   11,059   85,722
14  repeater pairs across H0, final                 place +44.9  0          -21     37,570   11,091   82,828
=== =============================================== ===== ====== ========== ======= ======== ======== =======

Run 5 was timed in the flow's own session. The separate timing session read
the routed handler's view by mistake at the time and is not counted.

What decided what
-----------------

Run 1 failed in legalization with 2,261 cells left unplaced. The placer
kept every cell that was not a member out of the regions. The regions
covered the hub and the strips, so the ingress, the completion unit and
most other logic were pushed into the channels and the top strip, and two
overlapping regions stopped legalization. Run 2 still had the merge stages'
logic outside their regions, because that logic carries no unit name.
Repair then added 62,910 buffers, and a merge stage's data path took 5.8
ns:

::

  u_merge_col2.out_data[487]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) 1130.81 5758.33 -4627.52 (VIOLATED)

Run 3 adds the logic cone in front of each guided register (up to 12
levels) to its region and removes the regions after global placement. The
worst path then lay in the fill credit logic, whose pending counters sit by
all eight handlers, and the reset tree. Neither strip was the cause, and
the flow's setup repair, which normally waits for the clock tree, took a
trial from -1,287 to -208 ps. Runs 4 and 5 make that repair part of
placement. The remaining misses were the far handlers' ``scan_out`` ports,
whose functional budget of 587 ps covers the whole way from H5 and H6 to
the pins below H0. The rows in the channel between the rows let repair put
a buffer next to the second row's south pins.

The first global route (run 5) showed why the layout still would not
route. Repair had chained the second row's three pins of every broadcast
net along the channel between the rows, so that channel carried about 800
chains end to end. The column buffers of run 7 give every column its own
branch, and that channel's share of the overflow fell by more than half. With the routed handler (run
6) the outline grew to 649.7 x 459.3 um, and M7 got a margin of 0.10 in
place of 0.25, since over a handler it is the only signal layer.

The next hot spot was the strip beside H7. The hub's merge stage had moved
into it, above the inside corner, and its 629-bit output ran down the strip
to the host port. Guiding it below H7's request pins (run 10) cut the
overflow from 99,989 to 77,989 tracks and removed the hot spot at the
corner. Run 9 repeats run 7 on a new netlist of 39,269 cells, which synthesis
wrote from the RTL as changed in the meantime, and every later run uses
that netlist. Run 13 repeats run 11 and gave the same figures.

The remaining hot spot is the channel between H0 and H1. The dispatch bus
from the ingress in the hub to the south distribution registers east of H0
(about 800 nets) climbs down that channel instead of over H0 on M7, and
H0's own feed comes down beside it. Moving the ingress and the hub's
distribution registers to the west of the hub (run 11) lowered the overflow
to 60,993 tracks, but not in that channel. The same move in run 8, before
the hub's merge stage was guided, had raised the overflow and was taken
back.

Run 12 also moved the south distribution registers below H0, so that
the bus would come down over H0. It only moved the hot spot to the south
strip at H0's south-east corner and raised the overflow to 106,526 tracks,
so run 13 returns to the settings of run 11.

Run 14 leaves the registers where they are and lays out the crossing
instead. Each of the 808 nets from the hub to the south strip east of H0
gets a pair of repeaters, one at the hub's south edge and one in the
south strip straight below it, at its own place across H0's width. The
bus then comes down over H0 on M7, the channel beside H0 is nearly clear,
and the overflow falls from 60,993 to 37,570 tracks. Slack with the
global routes improves from -376.6 to -212.3 ps. The flow as committed is
run 14.

Congestion
----------

The trial global route (``make top-global-route``) of run 14 routes
signals on M2 to M7, with margins of 0.25 on M2 to M6 and 0.10 on M7. It
ends with 37,570 tracks of overflow on 35,863 gcell edges, 4,854 of them
short of free tracks:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             2401897        845900           35.22%             4 /  0 / 612
  M3             2996969        936969           31.26%             0 / 10 / 3555
  M4             2253591        947293           42.03%             4 /  0 / 762
  M5             2107801        589025           27.94%             0 /  7 / 3379
  M6             1347503        572321           42.47%             3 /  0 / 887
  M7             4768270       1694099           35.53%             0 /  5 / 27083
  Total         15876031       5585607           35.18%            11 / 22 / 36278

The strips, the merge stages and the channels route with little overflow.
Most of what is left lies on M7, spread thinly over H0 where the
repeater pairs and H0's own feed come down, and thickest over H0's
south-west part. The worst spot is the inside corner, where the ``hw_``
pins meet the notch and the gcells at the notch's edges have little room
left (3.9 times what detailed routing can fill, over a few gcells). About
10% of the die still asks for more than the router can fill.

The picture ``dtu_top_3_place.png`` shows the cell density of run 14, and
``dtu_top_3_place_congestion.png`` sums the router's overflow into 5 um
bins over the outline (handlers grey, notch purple, blue to red for rising
overflow, scaled to the worst bin). Both are made by ``make
top-density-picture`` and ``make top-congestion-map``.

Timing
------

Placed, run 14 meets setup at the slow corner with 44.9 ps to spare and
no negative slack. The worst ends are the far handlers' scan outputs and
the handlers' scan inputs, all in the functional mode:

::

  scan_out[13] (output)                 587.00  542.14   44.86 (MET)
  scan_out[15] (output)                 587.00  507.12   79.88 (MET)
  u_handler6/scan_in[1] (dtu_handler)  1245.50 1164.53   80.97 (MET)
  scan_out[11] (output)                 587.00  504.14   82.86 (MET)

The AHB-Lite side (``hclk``) has more than 500 ps to spare.

With the global routes the slack falls to -212.3 ps (TNS -12.1 ns),
because the overflowed nets detour. The worst ends are the register
access handshake into the core and the payload and fill inputs of H6:

::

  u_cfg_cdc.ack$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 1168.35 1380.67 -212.31 (VIOLATED)
  u_handler6/fill_data[40] (dtu_handler) 1140.37 1337.78 -197.41 (VIOLATED)
  u_handler6/pkt_data[252] (dtu_handler) 1135.76 1317.73 -181.97 (VIOLATED)

That figure is not a target, since the layout does not route yet.

Floorplan check
---------------

``make top-check`` passes on run 14 (9 rules), and ``make top-check-bad``
fails, as it must, on the bad top in ``tests/cases`` (7 of 9 rules fail).

Not done or not checked
-----------------------

* The layout does not route yet. About 10% of the die asks for more than
  the router can fill, most of it on M7 over H0 and at the inside corner.
  The next steps are to move the ``hw_`` pins a few gcells along the notch
  edges away from the corner, to spread the repeater pairs over the hub's
  whole width rather than in order of the nets, and then to rerun the
  global route with timing repair on its routes.
* The clock tree, hold repair, scan at the top (swap and chains 16 to 19)
  and the fast corner were not run. Hold with ideal clocks is -21 ps on
  the port registers of the payload and fill inputs, which have a minimum
  input delay of 0.
* The drop of the power grid was not analysed, and the grid was checked
  only by counting its vias over one handler. 781 shapes of the M8 and M9
  mesh reach 9 nm past the die's south edge, which the router warns about
  and which must be trimmed before sign-off.
* The functional budget of the far handlers' ``scan_out`` ports (625 ps of
  output delay on a path from H6 to the pins below H0) was met only by
  repair, with 44.9 ps to spare.
* The router's congestion report lists at most 20,000 entries, so the maps
  of runs with more overflow show only part of it.

The work on these points goes on in the record Top-level congestion, clock
tree and routing, from run 15 on.
