Handler placement
=================

These runs took the first synthesized handler netlist (18,014 cells, 5,200
flops, ``NUM_SLOTS`` = 4) through the floorplan and placement with the
functional constraints, at the slow and fast corners. Timing is with ideal
clocks and placement parasitics, and the SRAM figures rest on their
typical-only Liberty, so every slack here is an estimate.

Floorplan
---------

The core is sized from the netlist so that cells after the scan swap, taps
and macros fill 52% of it. That gave a die of 149.4 x 110.5 um (core 145.2 x
106.1 um), close to the plan's first cut. The checkpoint table is 84 um tall,
which leaves no room above a payload SRAM, so it takes the north-west corner
with its pins facing east. The west payload SRAM stands 14 um clear of the
table's column, and the address queue sits above it with its pins in line
with the payload pins.

======================== ====== ================== =====================
Macro                    Orient Lower left (um)    Pins face
======================== ====== ================== =====================
checkpoint table         MY     (2.1, 24.0)        east, walk engine
payload, low half        MY     (32.8, 2.2)        east, rotator
payload, high half       R0     (113.4, 2.2)       west, rotator
address queue            MY     (57.7, 63.0)       east, payload read
======================== ====== ================== =====================

Runs
----

=== ===================================== ====== ====== ====== ========= ======= ======== ======
Run Change                                Stage  WNS ps TNS ps Hold ps   Overfl. Area um2 Util.
=== ===================================== ====== ====== ====== ========= ======= ======== ======
4   first run on the handler netlist      place  +77.1  0      n/a       0.099   8,145    53%
5   scan enable tree built by script      place  +74.7  0      -2.2      n/a     n/a      53%
6   walk engine area kept sparse          place  +90.2  0      -5.1      0.099   8,222    53.2%
5c  clock tree on run 5                   cts    +31.6  n/a    -14.6     n/a     n/a      n/a
7   new netlist (18,335 cells), as run 6  place  +89.4  0      n/a       0.099   8,221    53.4%
7c  clock tree on run 7, nearest leaf     cts    +30.5  n/a    +6.2      n/a     n/a      54%
=== ===================================== ====== ====== ====== ========= ======= ======== ======

WNS is the worst setup slack at the slow corner and hold the worst at either
corner. Run 7 holds 22,985 instances with taps and macros. The floorplan
check passes on runs 6 and 7 (17 rules, two chains of 2,662 flops each), and
the picture ``dtu_handler_3_place.png`` shows run 7.

Scan enable
-----------

In run 4 the timing-driven placer buffered ``scan_en`` itself, with 287
inverters and buffers in pairs, because nothing else did. Run 5 removes that
tree after global placement and builds one from the flops' positions: 257
``BUFx4`` cells on clusters of at most 24 scan enable pins and 17 above them,
so the port drives 17 loads. Slack did not move.

Walk engine area
----------------

The partial blockage that keeps the walk engine's area sparse could not stay
in the database. Hard, it made the legalizer reject the taps under it
(DPL-0033), and soft, the DEF writer could not express it
(DEFPARS-6543). It now exists only during global placement. In run 6 the
area east of the checkpoint table (34.9 x 45.6 um) holds cells on 6.7% of
its area. The walk engine's registers landed south-east of it, around
(64, 52) um, so the free area lies beside the walk engine rather than around
it, and the blockage can be smaller or denser. The worst setup slack moved
from +74.7 to +90.2 ps, which is within what one placement draw can change.

Paths
-----

The worst paths are the walk step, from the slot strides through the
48-bit adders to ``u_walk.block_addr`` and ``u_walk.block_offset``, at about
1,090 ps of arrival. A chain of 20 ``FAx1`` carry stages makes up most of
it. Placement adds little to these paths, so their slack belongs to the RTL
and synthesis:

::

  u_walk.block_offset[24]$_DFFE_PP_/D  required 1179.18  arrival 1088.95  slack 90.24
  u_walk.position[11]$_DFFE_PP_/D      required 1169.99  arrival 1073.41  slack 96.58
  u_split.piece_addr[47]$_DFFE_PP_/D   required 1180.00  arrival 1079.51  slack 100.49

The walk step must keep 100 ps of setup slack after placement. It has
90 ps, so it misses that margin by 10 ps.

The placer put the rotator's registers just north of the payload band
(y = 57 to 73 um), between the SRAM outputs and the request register, not
between the SRAMs. A region for the rotator would be needed to hold it lower.

Not done or not checked
-----------------------

* Both clock tree trials ran into the hold repair's buffer limit (4,593 and
  4,666 buffers, RSZ-0508), about as many buffers as the block has flops.
  Run 7c ends with +6.2 ps of hold, short of the 20 ps margin. The scan shift
  paths from QN to the next SI are the likely cause, and they were not
  examined. In 7c each SRAM clock pin joins the nearest leaf of its register
  tree, but the checkpoint table's leaf driver is still 48 um away. Routing
  was not tried.
* The fast corner's RVT library in the platform lacks the A to Y arcs of
  ``XOR2`` and ``XNOR2`` (STA-1122), so hold through those cells is not timed
  there.
* Placement congestion was judged only from the global placer's overflow
  and the picture, not by global routing.
