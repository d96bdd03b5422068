Top level with spare cells
==========================

The top was laid out again with spare cells and today's handler views
(runs 68 to 72). It routes clean with spares that hold no scan flop, and
with the router's repair ahead of the rounds on the forecast its ECO stage
comes within 1 ps of setup on the forecast (run 72).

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

Run 72 runs the router's repair first and the rounds on the forecast
after it, from the same route:

.. code-block:: text

   ECO: round 0 on the forecast, setup -38.01 ps, hold 8.74 ps, 0 pins over limits, 44.27 ps short of the margins
   ECO: round 1 on the forecast, setup -9.76 ps, hold 10.42 ps, 0 pins over limits, 14.76 ps short of the margins
   ECO: round 2 on the forecast, setup -0.90 ps, hold 10.33 ps, 0 pins over limits, 5.90 ps short of the margins
   ECO: round 3 on the forecast, setup -0.88 ps, hold 10.31 ps, 0 pins over limits, 5.88 ps short of the margins
   ECO: round 3 taken back

The stage took 801 s. On run 72 the top's scan shift passes through all 20
chains (94,880 bits, 0 mismatches), the SLVT share is 5.59%, and the ECO
top, which is run 72 with the ECO handlers, differs from it only in M2 to
M6 and V1 to V5 (``make masks-top``).

Sign-off of run 72
------------------

The top's sign-off run on run 72 misses setup by 0.93 ps on one end:

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 512 s
           fail setup/func/SS: -0.000931 ns (at least 0), u_cfg_cdc.access_addr[7]$_DFF_P_/QN to u_core_regs.access_rdata[16]$_SDFFE_PP0P_/D; 1 of 38126 endpoints miss, by 0.000931 ns in all

The path is the register crossing's read data under its 1.25 ns bound:
``hub_crossing_up_first_38`` climbs over H0 from the south strip to the
hub, and about thirty cells, 22 of them buffers, lead back down into the
channel where ``u_core_regs`` stands. The forecast read -0.90 ps on the same
end. Flat timing (``make flat-timing``) misses by 0.90 ps on it too; its
port rule passes, with +9.03 ps of hold from the inputs at FF
(``pl_data[438]``) and +114.3 ps to the outputs. The summed IR drop is
VDD 1.41% and VSS 1.19% (``make ir-sum``).

The run ends ``SIGNOFF FAIL dtu_top (not signed off): 27 passed; failed:
slack, levels``. The ``levels`` check fails because the handler's GDS was
merged again after the handler's own sign-off run (``no run of its own has
judged this GDS``). The run reads 31.7 mW of power on the workload against
207.8 mW in release 1.0; the cause was not traced, and the handler's timing
views, written again after the merge of the flat reference's changes, are
the first suspect. The figures were not kept as a record.

Not done
--------

The ECO top's sign-off, flat timing and summed IR drop were not run. A
one-cell repair of the crossing's read path, on the routed database, is the
next step.
