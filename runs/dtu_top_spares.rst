Top level with spare cells
==========================

The top was laid out again with spare cells and today's handler views
(runs 68 to 71). It routes clean with spares that hold no scan flop, but
its timing is not closed, and it is not signed off.

Routing
-------

With the handler's kit on the 80 um grid and over the top's units (861
spares in 41 clusters, a scan flop in each), detailed routing of run 68
held at about 13,400 markers from its second iteration on, nearly all M7
shorts between ``hub_crossing_down_*_mid`` and ``u_handler0_lead_*_climb``
along the climbs over H0:

.. code-block:: text

   violation type: Short
     srcs: net:hub_crossing_down_41_mid net:u_handler0_lead_7_climb
     bbox = (7.3600, 44.9280) - (7.3920, 45.0460) on Layer M7

Release 1.0 fell from 11,633 markers to 1,376 in its fourth iteration. The
clusters had first stood 10 um and then 20 um clear of the climbs' buffers,
and the buffers stood exactly where they stand without spares, so the
climbs' pins did not move. The same placement without spares (run 69)
routed clean, and so did the spares without their flops (820 in 41
clusters, router's setup +33.2 ps and hold +21.5 ps). The spare flops join
the top's chains 16 to 18, which are stitched again after the tree, and the
cause was not traced further. The top's clusters now hold no flop
(``runs/dtu_top_spares.txt``, ``runs/dtu_top_spares.png``; farthest
register 63.9 um from a cluster).

Timing
------

Run 70 is the spare top with the flat reference of the port budgets and the
ECO stage on the forecast's parasitics (Top timing, in ``runs/``):

.. code-block:: text

   ECO: round 0 on the forecast, setup -58.93 ps, hold -9.08 ps, 6 pins over limits, 83.01 ps short of the margins
   ECO: round 1 on the forecast, setup -172.54 ps, hold 10.31 ps, 4 pins over limits, 177.54 ps short of the margins
   ECO: round 1 taken back

A round that repaired setup alone, and hold only once setup was met, came
to -164.61 ps and was taken back too. The stage on the router's own
extraction (release 1.0's, with the constraints read after the first
extraction) gave, on the forecast:

============================ ============ ============
Margin of setup repair       25 ps        60 ps
============================ ============ ============
router's worst setup, hold   +31.9, +9.0  +36.0, +9.0
forecast func SS setup       -38.0 ps     -38.8 ps
forecast func FF hold        +8.7 ps      +8.7 ps
============================ ============ ============

Two ends fail on the forecast, both on the register crossing's read path
from ``u_cfg_cdc.access_addr`` through a climb over H0 and about thirty
buffers to ``u_core_regs.access_rdata[16]`` (-38.0 ps) and ``[0]``
(-4.8 ps), under their 1.25 ns bound. The router's extraction reads this
path about 70 ps better, so its repair does not see it.

Not done
--------

Sign-off of the top and of the ECO top, flat timing, the summed IR drop and
the top's scan shift were not run on these layouts.
