Top-level congestion, clock tree and routing
============================================

These runs go on from run 14 of the top's placement record (Top-level
placement, section Runs) and take ``dtu_top`` from a placement that does
not route to a clock tree and routing. Runs 15 to 17 read the same pinned
handler views as run 14 (``build/top_pd/handler_routed``). The handler flow
wrote new views while they ran, with the same size and new pin positions,
so from run 18 on the top reads a pinned copy of those in
``build/top_pd/handler_pinned`` (abstract, the three Liberty views and the
GDS, all from one handler run). To repeat run 26 you give that folder:

::

  make top-clean
  make top-floorplan top-place top-global-route top-cts top-route top-final \
    HANDLER_VIEW_DIR=$PWD/build/top_pd/handler_pinned

The flow does not redo a stage whose database is already there, even after
its scripts have changed, so the results are cleared first.

Stages are judged by the trial global route after placement (``make
top-global-route``), which routes the placed top with the flow's layers and
margins and times it on the routes.

Track arithmetic
----------------

Over a handler only M7 is free, and it runs north and south. So every wire
between the hub and the south strip crosses H0 on M7 or takes the channel
beside it, and every east-west wire stays in a strip or a channel. The
table gives the signal tracks of each passage after the power straps and
the router's margins (0.25 on M2 to M6, 0.10 on M7). M2 has six free tracks
in each 0.27 um row.

=========================== ========= ============================= =========
Passage                     Width um  Raw tracks by layer           Usable
=========================== ========= ============================= =========
M7 over one handler         154.9     M7: 2420, straps at 10.8 um   1933
                                      M7: 2420, straps at 21.6 um   2056
Channel beside H0           10.1      M3: 281, M5: 210, M7: 158     490
South strip                 45.1      M2: 1002, M4: 939, M6: 704    1910
North strip                 30.1      M2: 669, M4: 627, M6: 470     1280
Channel between the rows    10.1      M2: 225, M4: 211, M6: 158     430
Strip beside H7             10.0      M3: 278, M5: 208, M7: 156     485
=========================== ========= ============================= =========

A power strap of 0.544 um on M7 takes about 9.5 tracks with its spacing,
and the M6 straps in the strips take 13% of M6.

What has to cross H0 sets the floorplan. In run 14 the trial route put
1,824 nets across a cut through the middle of H0, 94% of its 1,933 usable
tracks, and 141 nets in the worst 10 um against 124 tracks. Of the 2,253
nets with pins on both sides of H0, traced through their buffers:

================================= =====
Nets across H0 (run 14)           Count
================================= =====
Hub copy of the distribution      772
registers to H0's payload pins
Ingress to the south copy         981
(dispatch bus and its logic)
Fill link ports to the fill link  106
in the hub
Core registers, crossing, slave   about 300
================================= =====

The dispatch bus and H0's own feed carry the same 810 bits twice. H0 was
mirrored in run 16 so that its payload pins face the hub and only its 630
request bits cross it. With the straps at 21.6 um the cut through H0 then
carried 1,197 nets, 58% of 2,056.

The inside corner has no passage of its own. Its gcells lose tracks to the
notch's obstruction on two sides, and in run 14 the host pins started 1 um
from it. They now start 6 um from it, and the hub's host writes reach them
through the north strip.

Runs
----

Stage ``place`` is the placed top on placement estimates, ``trial`` the
trial global route of it, ``cts`` the top after the tree and its repair,
and ``grt`` the flow's own global route after the tree. WNS and TNS are
setup slack at the slow corner, and hold the worst hold slack, with ideal
clocks up to the tree and at both corners after it. Overflow is the
router's total overflow in tracks. Area is the standard cell area without
the eight handlers (17,752 um2 each), and cells count every instance but
the handlers, taps included.

=== ================================================ ===== ======= ======== ======= ======== ======== ======
Run Change                                           Stage WNS ps  TNS ps   Hold ps Overflow Area um2 Cells
=== ================================================ ===== ======= ======== ======= ======== ======== ======
14  as recorded for placement                        trial -212.3  -12,140  -21.1   37,570   11,091   82,828
15  host pins 6 um off the corner, fill link below   place +30.6   0        -0.1    n/a      11,255   86,712
    H0, M7 straps at 21.6 um                         trial -414.6  -56,428  -4.7    33,767
16  H0 mirrored, fill multiplexer with the fill      place +0.4    0        -0.1    n/a      11,341   88,970
    link, crossings spread over H0's free tracks     trial -413.8  -37,394  -5.8    19,478
17  branch buffers in the channel between the rows,  place -433.2  -86,644  -6.6    n/a      11,070   72,943
    leads over H0 and H7, scan, free test ports      trial -396.0  -54,365  -6.7    22,736
18  new handler views, no branch buffers             place -54.6   n/a      n/a     n/a      n/a      n/a
                                                     cts   -619.7  -960,481 +20.0   n/a
                                                     trial -991.2  -1.2e6   -118.7  35,409
19  slave and crossing below H0, hold margin 10 ps,  place -53.8   n/a      n/a     n/a      n/a      n/a
    test ports untimed in the layout                 trial n/a     n/a      n/a     21,233
                                                     cts   -165.1  -1,243   +8.6    n/a
                                                     grt   n/a     n/a      n/a     22,739
20  columns on the tracks, no repair after global    place -60.9   n/a      -6.4    n/a      10,988   n/a
    routing                                          trial -167.9  -1,256   -6.4    23,372
                                                     cts   -142.6  -1,113   +10.1   n/a
                                                     grt   n/a     n/a      n/a     23,514
21  H0's requests fanned out to spread leads         place -51.4   n/a      n/a     n/a      10,701   n/a
                                                     cts   -153.9  -1,083   +10.0   n/a      11,021
                                                     grt   n/a     n/a      n/a     23,742   11,723
22  crossing to the core without a guide             place -51.3   n/a      n/a     n/a      n/a      n/a
                                                     cts   -146.6  -1,267   +10.0   n/a
                                                     grt   n/a     n/a      n/a     67,217
23  slave and crossing east of the distribution      place -728.8  n/a      n/a     n/a      n/a      n/a
    registers                                        trial -812.7  n/a      n/a     22,110
24  run 21 again, routed, sign-off timing            route as 21   as 21    as 21   16,281   11,723   78,643
25  slave claims its slot multiplexer, second lead   place -51.6   n/a      n/a     n/a      n/a      n/a
    below each H0 pin, buffers on ports with logic   trial -247.8  -3,528   -2.1    8,106
                                                     cts   -134.5  -1,187   +10.0   n/a
                                                     grt   n/a     n/a      n/a     8,875
                                                     route n/a     n/a      n/a     8,679
26  host port claims the gates in front of its       place -51.0   n/a      n/a     n/a      n/a      n/a
    output pins, ten rounds of detailed routing      trial -254.7  -11,245  -6.4    1,542
                                                     cts   -172.3  -1,720   -131.0  n/a      10,985
                                                     grt   n/a     n/a      n/a     2,909    12,288   86,684
                                                     route n/a     n/a      n/a     1,645
=== ================================================ ===== ======= ======== ======= ======== ======== ======

For stage ``route`` the overflow column gives the markers of the router's
checker at the end of detailed routing. Run 25 also left nets open. Run
26's area after the tree counts the cells before the hook's repair. Run
14's trial timing counts the routes' detours, and so do the later
trials, which are slower than placement by 200 to 400 ps. In runs 17 to 19
the trial timed with the functional constraints, in which paths that only
the layout's own constraints free take part. Run 20's detailed routing
started with 38,645 violations and was stopped at 17,124 after four
iterations, because the rest lay where global routing had overflowed.

What decided what
-----------------

Run 15 moved the M7 straps over the handlers from a pair every 10.8 um to a
pair every 21.6 um, under the M9 straps, which cut M7's overflow from
27,083 to 2,054 tracks. The overflow moved to the lower layers in the
channel beside H0, where the fill (203 nets) now climbed from the fill link
below H0 to the hub, and H0's feed (183 nets) came down beside H0. The fill
link's read multiplexer has no name of its own, so the hub's copy of the
distribution registers had claimed it as part of its logic cone.

Run 16 mirrored H0, gave the fill link the logic behind its registers, put
repeater pairs on the fill's way up as well as on the dispatch bus's way
down, and spread all pairs over the M7 tracks that H0's own request pins
leave free. The overflow over H0 and in the channel beside it nearly
vanished, and the total fell to 19,478 tracks. What was left lay in the
channel between the rows, at its west end and in front of H4, where the
branches of H4 to H6 ran along the channel: repair had split each long
branch with a slew buffer, and the buffers could only stand in that
channel, up to 20 um from their pins.

Run 17 gave each second-row pin a buffer of its own in that channel and led
H0's requests and H7's payload pins straight over their handlers with a
buffer at the hub's edge. Vertical overflow fell to 107 tracks in all, but
the 800 buffers beside each second-row handler jogged along the channel,
whose horizontal overflow rose to 20,000 tracks. Run 18 took those buffers
out again and kept the branch nets from repair instead. The placed slack of
runs 17 and 18 is not comparable with the others. Run 17 timed the freed
test ports at the core period, through the scan enable tree and the reset
bypass, and run 18 timed scan_en into the hclk flops under the crossing
bound; neither path is timed by sign-off, and the layout's constraints now
leave both ports' own paths untimed.

Run 18 also built the first clock tree, and the trial route after it showed
35,409 tracks of overflow, most of it again horizontal in the channel
between the rows. The AHB-Lite slave had been pushed there: the fill link's
guide covered the whole south strip below H0, and the placer keeps every
cell that is not a member out of a guide. Run 19 gives the slave, its
crossing and the fill link a third each of that strip.

In run 19 the flow's repair after global routing read the routes' detours
as 10,620 long wires and added 50,702 buffers, which raised the overflow
from 22,739 to 167,180 tracks. The flow now skips that repair, and timing is
repaired after the tree. Detailed routing then stopped at once: 3,654 pins
of the six handlers in columns 1 to 3 lay off the top's M3 and M5 tracks,
because the columns were placed on the site grid alone. The columns now
start on multiples of 0.432 um, which both pitches and the site divide.

In run 21 H0's requests, whose pins crowd up to 15 to the micron over
50 um against M7's 13 usable tracks, fan out in the south strip to lead
buffers spread over H0's width, and the crossings take the tracks left
between them. The overflow over H0 stayed near 1,000 tracks, and the trial
of the tree showed that the south strip below H0 held 15,333 of the 23,742
tracks left. A cut through it at x = 80 um crossed 2,258 nets, 1,422 of
them from the slave's staged slots to the logic of the crossing: the
crossing's guide beside the slave had taken the multiplexer of the eight
staged slots into its cone. Run 22 dropped that guide, and the overflow below
H0 tripled to 47,462 tracks, because the crossing's logic then spread over
the strip. Run 23 moved the slave and its crossing into the south strip
east of the distribution registers, where the strip has room. The trial
route's overflow fell only to 22,110 tracks, and the register reads from the
core, which cross back to hclk, lost 800 ps on the longer way. Run 24
repeated run 21 and took it through detailed routing and sign-off timing.

Run 25 keeps the slave and the crossing side by side below H0 but lets the
slave claim the logic behind its registers, as the fill link does, so that
the multiplexer of the staged slots stays with the slots. With that change
alone, placed in a folder of its own, the trial route's overflow fell from
23,372 to 8,106 tracks, and the south strip below H0 no longer shows in the
map. The full run adds a second buffer right below each of H0's request
pins and a buffer on each of the 726 ports that meet logic, against the
sign-off misses of run 24 described below.

Run 26 went after the inside corner. Of the 8,626 markers in run 25's last
report, 6,467 lay in a square of 20 um around (160, 315). The nets
there were the inner nets of the port buffers on ``hw_data`` and
``hw_be``. Each of those 576 outputs leaves its register in the host port
through an inverter or two, and those 633 gates belonged to no guide, so
the placer kept them out of the north strip, which the guides of the host
port and the merge stages cover. It put 376 of them in the strip beside H7
right above the corner, and all 576 wires then fanned out from there along
the notch's south edge to their pins between x = 171 and 291 um. The host
port now claims the gates between its registers and its output pins, 629
cells in all. The trial route of run 25's placement, repeated before this
run, ended its last round with 8,557 tracks over, and that of run 26 with
2,147, none of them at the inside corner. The layer table, from which the
runs table takes its overflow, sums run 26's trial to 1,542 tracks. Run 26
is the flow as it stands.

Clock tree
----------

The tree builder reads each handler's latency from its Liberty view
(``max_clock_tree_path`` from ``clk``, 356 to 418 ps at the slow corner and
189 to 234 ps at the fast one) and balances the top's registers against the
handlers' registers rather than against their clock pins. In run 18,
timed on estimates at the slow corner, the handlers' ``clk`` pins were
clocked at 418 to 431 ps and the top's 14,044 ``clk`` registers at 803 to
820 ps, so the top's registers come 385 ps after a handler pin, which is the
handler's own latency plus 25 ps. The 1,724 ``hclk`` registers lie within
24 ps of each other. The flow's own summary of the same tree lists 396 to
780 ps, because it counts the clock gates' pins among the sinks, which
stand about 320 ps before their registers.

The tree has no SRAM at this level. Its options bound the skew at 50 ps,
like the handler's, and the flow repairs setup and hold at both corners in
the hook after the tree, with the layout's constraints read again, so that
the port budgets count from the registers' mean arrival.

Hold is repaired to 10 ps above the constraints' 8 ps of uncertainty.
With a margin of 20 ps the repair put 10,047 hold buffers on 4,798
endpoints, most of them shift paths and the payload and fill inputs, whose
minimum input delay is 0. With 10 ps it put 8,069 on 2,339 in run 21.

The tree of run 26 came out about 200 ps later than run 25's in the flow's
summary, with 989 buffers in 11 to 22 levels against 1,360 in 8 to 19, and
its spread stayed about the same (396 against 386 ps):

=============================== ================== ==================
Tree of ``clk``                 Run 25             Run 26
=============================== ================== ==================
Latency in the flow's summary   392.5 to 778.4 ps  585.4 to 981.1 ps
Handler ``clk`` pins, fast      215 to 224 ps      298 to 319 ps
Hold ends before repair         2,054              4,269
Hold buffers                    7,047              14,452
Worst hold after repair         +10.0 ps           -131.0 ps
=============================== ================== ==================

Repair stopped at its limit of buffers, and the worst ends left are the
fill inputs (``u_ckpt_link.port_data``). Why the later tree meets twice as
many hold ends, when the port budgets count from the registers' mean
arrival, was not looked into.

Scan
----

After the floorplan, the top's 15,760 plain flops are swapped for scan
flops. The flops with an asynchronous clear (the synchronizers and the
reset synchronizer) have no scan twin and stay off the chains. After global
placement the ``clk`` flops are cut into three slabs by x for chains 16 to
18 (4,680 flops each), and the ``hclk`` flops form chain 19 (1,720 flops).
Each chain runs north through every other band of 12 um and comes back
south through the bands between, so that it starts and ends below H0, where
its ports are. The tree's hook stitches the chains again leaf by leaf,
which brought the hops between clock leaves from 2,548, 3,187, 1,578 and
1,335 down to 397, 395, 217 and 223 (run 20). No chain ends on a
synchronizer's first stage, which the stitch checks. The handlers' chains 0
to 15 are wired to their ports in the RTL. ``scan_en`` drives a buffer tree
of 1,002 buffers in three levels, 16 of them on the port.

The layout's constraints free ``scan_en`` and ``test_mode`` so that the
shift paths get hold repair, and leave the ports' own paths untimed, as
Layout flow constraints in the constraints document describes.

Power grid
----------

The M7 straps now run every 21.6 um, right under the M9 straps, and a hook
after the grid cuts the straps and rails back to the die. That trimmed 350
shapes: the 60 M9 straps that reached 9 nm past the south edge, and the M1
to M5 ends at the north edge. The vias of the top strip's M2 to M5
connections at the north edge, 431 in all, still stand past it.
The drop was not analysed, with the sparser M7 straps either.

Congestion
----------

The picture ``dtu_top_5_route_congestion.png`` sums the overflow of the
flow's global route after the tree of run 26 into 5 um bins over the
outline, as the placement record's map does (handlers grey, notch purple,
blue to red for rising overflow). ``make top-congestion-map`` draws the same
map of the trial route. Of the 2,909 tracks left, 97% of them horizontal,
1,639 lie in the north strip between x = 190 and 250 um, where the host
port's guide meets the first merge stage's, 633 in the hub at x = 100 to
125 um just above H0, and 400 in the south strip at the west end of the
distribution registers (x = 230 to 255 um). The inside corner, the south
strip below H0, the channels and the rows' M7 are clear.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             2322246        818872           35.26%             4 /  0 / 942
  M3             3001042        836152           27.86%             0 /  4 / 42
  M4             2257898        987230           43.72%             3 /  0 / 1129
  M5             2111401        522101           24.73%             0 /  2 / 25
  M6             1347753        605626           44.94%             3 /  0 / 739
  M7             5154043       1757911           34.11%             0 /  1 / 32

In run 25, 4,900 of the 8,875 tracks left after the tree lay in the north
strip west of the first merge stage, 1,117 at the inside corner and 1,264
in the south strip at the west end of the distribution registers. In run
24, before the slave kept its multiplexer, 15,333 of 23,742 tracks
lay in the south strip below H0, at the border between the slave and the
crossing's logic (x = 55 to 80 um).

Routing
-------

Run 24 went through detailed routing to M7 in 16 rounds, which the flow
bounded then, with M8 and M9 left to the grid. The router's checker counted
51,196 violations after the first routing, 9,007 after the fourth round
and 16,281 at the end, so the layout is not clean. Of the 15,959 markers in
its last report, 9,957 lie in the south strip below H0, 2,626 in the north
strip west of the first merge stage and 1,949 at the inside corner, where
global routing overflowed, and they are shorts (6,023), end-of-line rules
(7,541) and cut spacing (1,368), mostly on M2 and M4. The routes are
3,124,234 um long with 1,404,198 vias. The flow's final report then stopped,
since extraction refuses a layout with 3,586 shorts (RCX-0577), but the
final DEF, netlist and database were written, and the GDS was merged with
the handler's GDS afterwards (``do-gds``, 252 MB). Fill cells are placed.

The picture ``dtu_top_6_final.png`` shows the routed top of run 26 (``make
top-picture PICTURE_STAGE=6_final``).

Run 25, with a quarter of run 24's overflow after the tree, started with
42,794 violations and reached 4,970 after its third round, then rose again
to 21,583 as the router reworked the remaining areas and came down to 8,679
when the bound stopped it. The flow then stopped, because some nets were
still open ("Design has unrouted nets"), so run 25 has no final database.
Which nets stayed open was not looked into. The bound on the rounds was
taken out for the next run.

Run 26 started with 29,353 violations and was down to 742 after its fourth
round. Routed without a bound, it then held between 1,150 and 1,159 for 17
rounds, and it was stopped in round 21. Of those markers, 1,140 were five
pairs of nets that share one M7 track over H0 along its whole height, each
pair a climb from one of H0's request pins and a crossing or another wire
(for example ``u_handler0_lead_241_climb`` and
``u_handler0_lead_245_climb`` at x = 64.4 um). Over H0 no other layer is
free, so the router cannot part them. The flow now stops detailed routing
after ten rounds, and the route of run 26 was repeated from the same global
route with that bound. Its checker counted 1,645 markers at the end, and
the flow found no unrouted net:

================================ ======= ====================================
Where                            Markers Kind
================================ ======= ====================================
Host pins on the notch's south   1,152   one short and one end-of-line rule
edge (M5, M7)                            on each of the 576 pins
Host pins on the notch's west    100     the same on 50 pins
edge (M4, M6)
Die's south and north edges      289     rectangle rule on the grid's M2 and
                                         M3 ends
Ports                            63      port not drawn, 60 of them on M9
Elsewhere                        41      the 5 shorts on M7 over H0, and 7
                                         dead wire ends on two nets
================================ ======= ====================================

The host pins are 0.4 um long and end on the notch's edge, and the router
counts the notch's obstruction as metal that each pin's wire end must keep
clear of. The routes are 3,113,975 um long with 1,399,950 vias. Extraction
then refused the layout for 12 nets that touch another net's metal
(RCX-0577), among them the ten nets of the five pairs over H0, so the
flow's final report stopped again. The final DEF, netlist and database were
written, and the GDS was not merged.

Sign-off timing
---------------

``signoff run signoff/dtu_top.toml --only slack,electrical,clocks --out
build/signoff-top-timing`` read the routed top of run 24 as it stands,
shorts included, and the handler's views that the top was built with. The
slack and electrical groups ended open:

=========== ====== =============================================================
Check       Passed What failed
=========== ====== =============================================================
slack       42/48  setup func SS -66.7 ps (8 endpoints, ``scan_in[13]`` to
                   ``u_handler6/scan_in[1]``), setup shift SS -37.5 ps (1,
                   ``u_cfg_cdc.access_addr[4]`` to ``u_core_regs.access_rdata``),
                   hold FF -7.3 ps and TT -1.2 ps in both modes (3 and 1,
                   ``pl_valid`` to ``u_ingress.port_valid``)
electrical  6/13   slew at all corners in both modes, 678 pins at SS, worst
                   690 ps at the inputs of H0's request leads (limit 320), and
                   49 ports that meet logic with no buffer between
=========== ====== =============================================================

Every other setup and hold item passed at the three corners. The wires
from H0's request pins to their spread leads were kept from repair and
driven by the handler's own outputs, which caused the slew misses. The
ports without a buffer follow from the flow's choice to buffer no ports.

``signoff run signoff/dtu_top.toml --only slack,electrical --out
build/signoff-top-timing2`` read the routed top of run 26 in the same way,
its five shorts included, and both groups ended open again:

=========== ====== =============================================================
Check       Passed What failed
=========== ====== =============================================================
slack       39/48  setup func SS -102.0 ps (17 endpoints, ``scan_in[13]`` to
                   ``u_handler6/scan_in[1]``), output setup func SS -47.8 ps
                   (1, ``rst_n`` to ``ck_credit``), setup shift SS -28.3 ps
                   (1, ``u_cfg_cdc.access_addr[7]`` to
                   ``u_core_regs.access_rdata[12]``), hold in both modes at
                   SS -129.8 ps, TT -92.1 ps and FF -71.8 ps (87, 157 and 326,
                   ``ck_data[52]`` to ``u_ckpt_link.port_data[52]``)
electrical  6/13   slew at all corners in both modes, 259 pins at SS, worst
                   623 ps at ``u_handler0_lead_528/A`` (limit 320), and 69
                   ports that meet logic with no buffer between, such as
                   ``ck_data[0]``
=========== ====== =============================================================

The second buffer below each of H0's request pins took the slew at the
leads' inputs from 690 to 623 ps and the pins over the limit at SS from 678
to 259, so the long climb over H0 still needs a stronger driver or a
repeater. The hold misses are the fill inputs that the flow's estimate
already showed after run 26's tree. Which logic the 69 ports meet, after
run 25 gave a buffer to every port that met logic at placement, was not
looked into.

Runs 27 to 31
-------------

Run 26 left three kinds of router markers that the layout caused itself,
a clock tree that reached the top's registers only after 1,020 ps, hold
repair at its limit, and ports that sign-off found without a buffer. Runs
27 to 31 read the handler's views of run 20 (runs 27 and 28) and run 21
(from run 29 on), whose abstract is the same.

* The notch's obstruction now starts 0.1 um past the edge that each pin
  layer's host pins meet (M5 and M7 on the south edge, M4 and M6 on the west
  edge), so that each pin's wire end keeps the end-of-line spacing. The gap
  runs across the layer's direction, so no wire fits along it.
* The core stops one row short of the die's south and north edges, so the
  rails, straps and grid vias stay inside the die.
* Every port that switches gets a buffer at its pin after the chains are
  stitched (1,465 ports), and the restitch after the tree keeps them. The
  ports that met only flops had none before, which left 69 ports without a
  buffer at sign-off and put the fill inputs out of hold repair's reach.
* Probes of the tree builder on run 26's placement showed that the top's
  registers are balanced to the handlers' clock pins plus the handlers' own
  latency (about 400 ps), and that the pins came late. With repeaters at
  most 100 um apart and a BUFx24 root, the registers came at 880 ps
  instead of 1,020 ps. Cloning the clock gates, smaller sink clusters and
  a non-default rule on the whole tree changed nothing, and the same
  options on the handler's tree gave no earlier registers there.
* In the functional mode the handlers' scan inputs reach no register, so
  their setup paths are false (the handler's sign-off equivalence check
  proves its netlist with ``scan_en`` at 0 equal to the RTL, which does not
  read ``scan_in``), and so are the scan outputs', which carry no defined
  value outside scan shift. Hold stays timed on both.

=== ============================================ ===== ======= ====== ======= ======== ============
Run Change                                       Stage WNS ps  TNS ps Hold ps Overflow Hold buffers
=== ============================================ ===== ======= ====== ======= ======== ============
27  pins clear of the notch, core inset, port    trial -430.2  -19735 +19.6   1,857
    buffers, faster tree, scan_in false path     cts   -132.8  -457   +2.9             14,760 (limit)
                                                 route                        168
28  scan_out false path, hold repair to 30% of   cts   +3.9    0      +10.0            9,337
    the instances, each lane on an M7 track      grt                          2,939
                                                 route                        13,963
29  run 28 without the track assignment,         cts   +41.6   0      +10.0            4,455
    handler run 21                               grt                          2,517
                                                 route                        13,476
30  300 crossings in the channel beside H0       cts   +28.4   0      +10.1            10,382
                                                 grt                          5,625
                                                 route                        13,096
31  run 30's tree, M7 over H0 kept a third back  grt                          21,182
=== ============================================ ===== ======= ====== ======= ======== ============

WNS, TNS and hold after the tree are the flow's figures on placement
estimates after the hook's repair, at both corners. For stage ``route`` the
overflow column gives the router's violations after the last round that
ran. Run 27 finished its ten rounds with 168 markers by the router's final
count: none at the host pins or the die's edges, 47 shorts, 40 spacing
markers along the handlers' south edges, and a few pairs of climbs over H0.
Its results were lost before its final stage, because an edit of the
functional constraints cleared the level's results, as the flow does for a
new netlist or constraints. Runs 28 to 30 were stopped after two or three
rounds, and run 31 after global routing.

Run 29 has the best tree so far. The flow's summary gives a latency of 391
to 775 ps, 861 endpoints missed hold before repair and 4,455 hold buffers
mended them, and setup and hold are met on estimates at both corners.

What keeps the top from routing clean is the climbs over H0. Over a
handler M7 is the only signal layer, so a climb there cannot jog: M6 is the
handler's and M8 lies above the top's routing layers. A climb holds the
track that it is first given over H0's whole height, and two climbs first
given one track short along all of it, which no later round undoes. Run 26
had five such pairs, run 27 a few, and runs 28 to 30 some fifty-five each
(12,817 of run 30's 13,096 violations are M7 shorts). Neither an even
pitch of one lane per free track (run 28), nor 300 of the 888 crossings
moved into the channel beside H0 (run 30), nor a third of M7's capacity
over H0 held back from global routing (run 31, which overflowed by 21,182
tracks) cured it, and all three were taken out again. The flow stands as
in run 29.

Runs 32 to 34: a clean route
----------------------------

Run 32 gives every climb over H0 an M7 track of its own and fixes it there.
Both buffers of a lane, the foot below H0 and the lead in the hub for a
request, the two repeaters for a crossing, stand locked with the climb's
pin on the lane's track, in eight rows on each side of H0 taken in turn so
that no two overlap, and a lane whose buffers would meet a tap takes the
nearest free track instead. The tracks are the free ones over H0, clear of
the straps, taken at an even pitch in the lanes' order. The request pins
now reach their foot up to 25 um away, along the band below H0. Run 32
routed with 115 markers by the router's final count, and none over H0.
Every marker lay along the first row's south edge, 77 of them on M6: the
strips' M5 straps reached to within 0.13 um of the handlers, so the pins
above them could not go straight down and jogged on M6 right against the
handler's obstruction.

Run 33 closed the last M4 and M6 track outside each handler's south and
north edges with an obstruction. The router kept using those tracks for
its pin access and shorted against the new obstructions (63 shorts, 154
markers), so they were taken out again. Run 34 stops the strips' straps 1
um short of every handler instead (the handler grid's halo), and routed
clean:

::

  Number of violations = 23226, 14625, 13193, 880, 583, 43, 7, 5, 3, 0

=== ============================================ ===== ======= ====== ======= ======== ============
Run Change                                       Stage WNS ps  TNS ps Hold ps Overflow Hold buffers
=== ============================================ ===== ======= ====== ======= ======== ============
32  each lane's buffers locked on its own M7     cts   +61.4   0      +10.0            5,379
    track over H0                                grt                          998
                                                 route                        115
33  last M4 and M6 tracks outside the handlers'  cts   +20.1   0      +10.3            8,488
    edges obstructed (dropped)                   grt                          955
                                                 route                        154
34  strips' straps 1 um short of the handlers    cts   +29.4   0      +10.1            9,001
                                                 grt                          871
                                                 route                        0
                                                 final +29.3   0
=== ============================================ ===== ======= ====== ======= ======== ============

Run 34's flow wrote the final database, DEF, netlist, SPEF and merged GDS;
its final report, on the flow's own extraction at the slow corner, gives
setup +29.3 ps and a minimum clock period of 1,220.7 ps. The tree of run 34
reaches the top's registers at 494 to 883 ps by the flow's summary. The
picture ``dtu_top_6_final.png`` shows the routed top of run 34.

Sign-off of runs 34 and 36
--------------------------

``signoff run signoff/dtu_top.toml`` read the routed top of run 34 with the
handler of run 21. Setup and hold passed in both modes at all three
corners, and so did the design, bench, coverage, mutants, size, placement,
equivalence, RTL, gate-level simulation, grid, macros, power, corners,
parasitics, LVS and routing checks. Three kinds of misses were left:

=========== ===================================================================
Check       What failed on run 34
=========== ===================================================================
electrical  slew over 0.32 ns at 44 pins at SS (16 at TT, 8 at FF), worst
            0.43 ns at a repair buffer's input and 0.41 ns at the far end of
            a climb over H0
ir          static drop 6.83% on VDD and 19.1% on VSS against 2%, all of it in
            the last row under the notch: every row up to 314.0 um read 0.1
            to 0.2 mV on VSS, the row at 314.55 um 133.6 mV
structure,  77 reserved or unused input bits not listed, and the handlers'
crossings   scan inputs in the functional mode without a crossing entry
=========== ===================================================================

The rail along the notch's edge gets no via to the straps, since the notch's
obstruction covers the place where the via stack would stand. The other
failures were entries that the configuration lacked, and were added with
their reasons. The clock check was still auditing port paths after 58
minutes, about 90 ports of 1,465, when the run was stopped to free the
cores, and the DRC deck had not finished either.

Run 35 drove the climbs over H0 with a BUFx8 and the column branches with a
BUFx10, and repaired slew to 80% of the limit. Run 36 also dropped the
last row under the notch. Both routed clean (run 35 from its fifth round,
run 36 from its third). Sign-off of run 36, with the configuration entries
added and no pending row for the top:

=========== ===================================================================
Check       Run 36
=========== ===================================================================
slack       setup met in both modes at all corners, by 0.9 ps at SS in
            ``func``; hold -7.5 ps at SS in
            both modes (12 ends, ``u_core_regs.operands`` to
            ``u_core_regs.acc``) and -4.7 ps at FF (1 end,
            ``u_handler3/req_data[491]`` to ``u_merge_col3.skid_data``)
electrical  slew over 0.32 ns at 8 pins at SS, 1 at TT and FF, worst 0.379 ns
            at the input of a climb's driver fed from the hub
structure,  pass, with the 77 input bits listed and the scan crossing entry
crossings
lvs, power, pass
grid
=========== ===================================================================

Run 36's tree came out about 250 ps later than run 35's (739 to 1,158 ps
by the flow's summary) for the one row less, which widened the derates on
every path between branches. An ECO on run 36's routed database was tried:
repair with sign-off's parasitics, then routing again. The repair of slew
re-estimates parasitics and took 2,388 wires for long, putting 8,200
buffers into the routed top, so the stage was taken out. Run 38 repairs
slew to 65% of the limit and hold to 18 ps in the flow instead.

Runs 41 to 50: a timing ECO on the routed top
---------------------------------------------

These runs read the handler of run 21, rebuilt from the same commit and
giving the same layout (28,997 placed cells, SIGNOFF PASS again with 28
checks passed). All run with eight threads.

Run 41 took run 40's settings, which had not reached routing, and repaired
slew once more after the chains' restitch, which comes after the placement
stage's repair (45 buffers on 27 nets). It routed clean in four minutes,
but the flow's final report read setup at -106.3 ps (TNS -2,405 ps), all
of it on the distribution's wires to H6 and H3 (``u_dist.g_group[1]`` to
``u_handler6/pkt_data[32]``), which had +34.9 ps on estimates after the
tree: the routed wires took detours round the hub and the strips, and
small drivers left them at 200 ps of slew. 47 pins were over the slew
limit.

Run 42 added the ECO stage (``make top-final`` runs it ahead of the
fillers): the router's repair extracts the routed top, repairs setup,
hold, slew and capacitance against it, routes each round's changes again
and undoes a round that lost. Three rounds took setup to +14.4 ps and hold
to +15.0 ps in two minutes, and the route stayed clean. ``signoff run
--only slack,electrical,ir`` on run 42:

=========== ===================================================================
Check       Run 42
=========== ===================================================================
slack       hold met in both modes at all corners (+14.3 ps); setup -5.5 ps at
            SS on one end, the register read across the crossing
            (``u_cfg_cdc.access_addr[3]`` to ``u_core_regs.access_rdata[12]``)
            under the 1,250 ps bound, which the flow read 20 ps faster
electrical  6 pins over the slew limit, all at the far end of kept wires: two
            climbs over H0 that the router had led round to a track 50 um
            away (``hub_crossing_down_663_mid``, 271 um for 120 um between
            its buffers, 0.475 ns), a lead over H0, two leads over H7 on
            BUFx4f, and a column branch to H5
ir          pass on both rails; the north strip's top rail, two rows short of
            the notch, now meets a strap
=========== ===================================================================

The full sign-off of run 42 was stopped in its DRC (Top-level sign-off).

Run 45 put H7's leads on BUFx8, let the ECO size the kept buffers (in
run 46, 68 of the 6,231 ended on another cell than the one placed) and
aimed setup 25 ps up. Four pins stayed over the
limit in the flow, again at the end of detoured kept wires. Run 46 bounds
each kept net, before global routing, detailed routing and the ECO, to its
pins' half-perimeter, a tenth more and 10 um, so that the router takes
these wires first. Global routing's overflow fell from 1,056 to 360
tracks, the route stayed clean, and the flow's final report had no slew
miss. Sign-off of run 46 (``--only slack,electrical,ir``): setup met
everywhere (+13.0 ps), but hold at FF missed by 9.1 ps on 24 shift paths
between the completion counters' gated branches
(``u_completion.g_message[25].count_q[16]`` to
``g_message[19].count_q[6]/SI``), which the flow read at +18.9 ps:
sign-off's extraction puts the capture branch 32 ps later. Four pins at
H5's inputs were over their limits by up to 0.05 ns, at the ends of column
branches that the flow read 17% faster.

Run 47 aimed hold 30 ps up and kept 20% of the slew limit free in the
ECO. The repair reached +16.3 ps of hold (where more would have cost
setup it stopped) and sign-off read hold at -0.8 ps on one end; setup
missed on the crossing again (-12.3 ps, the flow reading 27.4 ps to
spare), and the same four pins at H5 stayed over, since the ECO did not
size their BUFx10 drivers.

Runs 43, 44, 48 and 49 decided nothing and are not in the table. Runs 43
and 48 asked the ECO for more rounds, and it ended after the same three
with the same result. Run 44 stopped at once, as the ECO's hook path was
taken from the wrong makefile. Run 49 was stopped during placement: its
setting was meant for a flow that this one is not, and a test on run 47
showed that the corresponding command read the crossing path 800 ps short,
far from sign-off's -12 ps.

Run 50 drives the column branches with a BUFx16f and tightens the
crossing bounds by 60 ps in the layout's constraints only, and the ECO
aims setup 10 ps and hold 30 ps up. Before the ECO the routed top had
+49.6 ps of setup (run 46: -69.7 ps); after it +15.3 ps and hold +20.8 ps,
with no pin over a limit in the flow's report.

Sign-off of run 50 (``--only slack,electrical``): hold met (+12.1 ps),
setup 12.7 ps short on four of the distribution's paths to H6
(``u_dist.g_group[1].fill_data_q[41]`` to ``u_handler6/fill_data[41]``),
which the flow read with 15 ps to spare, and two of H6's pins over their
slew limits by up to 0.024 ns at the end of BUFx16f branches (0.309 ns at
``u_handler6/pkt_base[39]``, which the flow read at 0.253 ns).

Runs 51 to 55: the last slew misses
-----------------------------------

Run 51 aimed setup 25 ps up in the ECO. Its first and third rounds fell
short of that margin after the hold repair and were undone, so it ended
with hold at +9.9 ps and was dropped. Run 52 rebuilt the top from
synthesis (39,332 cells) with the reset's stale bound moved to the
layout's constraints and the late net derate at 1.15 there. The ECO, at
10 ps for setup, 30 ps for hold and 20% of the slew limit, freed the 26
kept wires that reached a load at over 200 ps. Sign-off
(``--only slack,electrical``) met setup (+13.1 ps) and hold (+19.8 ps),
with four pins of the second row over their slew limits:

============================== ========== ======== ==========================
Pin                            Limit      Run 52   Driver and wire
============================== ========== ======== ==========================
``u_handler4/pkt_data[476]``   0.2845 ns  0.353 ns BUFx16f, 185 um, freed, and
                                                   left 11% over by the repair
``u_handler5/pkt_length[3]``   0.3192 ns  0.334 ns BUFx16f, 216 um
``u_handler6/pkt_base[38]``    0.2852 ns  0.294 ns BUFx16f
``u_handler6/fill_data[20]``   0.3196 ns  0.326 ns BUFx16f
============================== ========== ======== ==========================

Run 53 freed more wires (over 150 ps) and kept 30% of the limit free; the
repair still left ``u_handler4/pkt_data[476]`` 11% over, and the run was
dropped. Run 54 gives every column branch that reaches a handler's pin at
over 200 ps on the flow's extraction a BUFx8 of its own right below that
pin, in the channel between the rows (28 pins), and routes the branch
again before the repair. The flow then had no pin over a limit. Its full
sign-off was started and stopped after 35 minutes: every check that had
ended passed (lock, size, structure, placement, design, bench, coverage,
crossings, equivalence, parasitics, slack, corners, grid, RTL, gate-level
simulation, macros, power, mutants, IR) except electrical, with one pin
over: the input of the lead for ``u_handler5/pkt_data[251]`` at 0.3231 ns
against 0.32 ns. That lead had found no room right below the pin and stood
38 um east of it, so its branch ran 186 um.

Run 55 drives each led branch with a BUFx24. ``--only slack,electrical``
passed: setup +22.3 ps, hold +19.8 ps, no pin over a slew limit. The full
sign-off of run 55 passed, as Top-level sign-off records.

Not done or not checked
-----------------------

* Global routing after the tree still overflows (505 tracks in runs 52 to
  55, 871 in run 34), though detailed routing ends clean, in the north
  strip where the host port's guide meets the first merge stage's, in the
  hub just above H0 and at the west end of the south distribution
  registers. None of it was worked on.
* The flow's extraction reads long wires faster than sign-off's: by 20 to
  40 ps of setup on wire-heavy paths, by up to 24% of slew at the far end
  of a climb, and by about 30 ps of skew between gated clock branches at
  the fast corner. The layout makes up for it with margins (late net
  derate 1.15, crossing bounds 60 ps tighter, hold 30 ps and 20% of the
  slew limit in the ECO), which were set from runs 42 to 55 only. They are
  no model of sign-off's extraction, and a new layout may need them
  again.
* The ECO's rounds end short of its hold and slew targets in the flow
  (run 55: hold +20.8 ps against 30 ps, 89 pins within 20% of a slew
  limit), since further hold buffers would cost setup.
* One of the 28 leads in the channel between the rows stood 38 um from
  its pin in run 54, as legalization found no room nearer; its branch is
  now driven by a BUFx24 instead. Room in that channel was not measured.
* The top's views (``make top-abstract``) were written from run 55 and
  read by nothing in this project.
