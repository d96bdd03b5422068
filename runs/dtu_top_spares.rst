Top level with spare cells
==========================

The top was laid out again with spare cells and today's handler views
(runs 68 to 73). It routes clean with spares that hold no scan flop. With
the router's repair ahead of the rounds on the forecast its ECO stage came
within 1 ps of setup on the forecast (run 72), and a round of pulled gates
closed it (run 73), which is signed off.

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

Run 73: a round of pulled gates
-------------------------------

The third round of run 72 found no repair move on the last end: its
repair table stopped at -0.84 ps with the buffering step taken back, and a
repair with five times the weight of timing against area (``set_opt_config
-area_per_period 100``, tried on the routed database) changed nothing. The
path itself showed why. Its last gate before the register, an AO21, stood
in the south strip at (120.7, 42.0) um beside its two other inputs, which
had 218 and 673 ps in hand; its critical input came from the hub at
y = 163 um down the channel beside H0, and its output went back up the
channel to ``u_core_regs.access_rdata[16]`` at (123.4, 171.5) um, 250 um of
detour through six buffers. Moved by hand on a copy of the routed database
to the middle of its neighbours, with those buffers taken out and a repair
of setup after it, the end gained over 30 ps on the forecast; the repair of
limits that the trial also ran rebuffered other nets and cost 23 ps
elsewhere, so the flow's round leaves it out.

The ECO stage now has a round of pulled gates (Flow against sign-off, in
the constraints document), which runs once a repair round is taken back
with setup still short. On run 72's route (run 73, commit ``cb8f70c``):

.. code-block:: text

   ECO: round 3 taken back
   ECO: pull candidate _65414_ (AND5x1_ASAP7_75t_SL) at 70.6 42.5, detour 241.4 um, other inputs 14.00 ps in hand, 140.68 ps needed
   ECO: pull candidate _65432_ (AO21x2_ASAP7_75t_SL) at 120.7 42.0, detour 248.6 um, other inputs 218.24 ps in hand, 69.82 ps needed
   ECO: pull _65432_ to 125.1 167.3
   ECO: 6 buffers taken out of the pulled paths
   ECO: round 3 on the forecast, setup 14.56 ps, hold 10.31 ps, 0 pins over limits, 0.00 ps short of the margins

The AND5 that also stood in the south strip on the same path stays, as its
other inputs had only 14 ps in hand. The stage took 1,204 s. The forecast
of the routed top (``make top-routed-timing``) reads setup +14.56 ps at SS
and hold +10.31 ps at FF in the functional mode, and hold +10.31 ps in
shift.


Sign-off of run 73
------------------

The top's sign-off run on run 73 (``signoff run signoff/dtu_top.toml
--record``, eight cores, 63 minutes) passes:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 508 s
   PASS  power        4 of 4 items passed, 1085 s
           note: each dtu_handler counts with the 22.12 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_host_write_gbps=51.2 synth_cells=39324 die_area_um2=2.9857e+05 core_area_um2=2.9822e+05 cell_area_um2=13237 wire_length_um=2.9605e+06 power_mw=208.65 period_ns=1.25 setup_slack_ns=0.01449 hold_slack_ns=0.01033 timed_endpoints=77637 exceptions=20 excepted_endpoints=20230 max_delays_ns=20
   SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +14.49 ps at SS on the register crossing's read path (the
forecast read +14.56 ps), and hold +10.33 ps at FF. The handler's sign-off
ran again on the GDS that the top reads, so ``levels`` passes and the top's
power counts each handler's 22.12 mW: 208.6 mW, against 207.8 mW in
release 1.0. Run 72's 31.7 mW was the top alone, since no handler run had
judged the GDS it read. Every ``make handler-final`` merges the handler's
GDS again, with new bytes, so a handler run serves the top only until the
next merge; ``make signoff`` merges it once.

The project's own checks on run 73:

========================= ==================================================
``make flat-timing``      all 6 sessions met; setup +14.56 ps (func SS),
                          hold +8.88 ps (func and shift FF); the port
                          inputs' hold +8.88 ps at FF (``pl_data[438]``),
                          the outputs' +114.29 ps at SS
``make ir-sum``           VDD 2.248%, VSS 2.187% (limit 3%)
``make correlation``      forecast within 10 ps of sign-off on the 200
                          worst ends of every session at both levels; top
                          func SS: most pessimistic -13.8 ps, most
                          optimistic +0.2 ps
``make top-scan-shift``   20 chains, 94,880 bits, 0 mismatches
``make top-vt-share``     SLVT 5.59%
``make masks-top``        the ECO top against the base: all 17 base layers
                          identical, M2 to M6 and V1 to V5 differ
========================= ==================================================

ECO top
-------

The ECO top is run 73's routed top as it stands, with the metal-only ECO
handler's views and GDS (``make eco-top-final``). Its sign-off run
(``signoff run signoff/dtu_top_eco.toml --record`` in the ECO tree, ten
cores, 77 minutes) passes:

.. code-block:: text

   figures: bench_host_write_gbps=51.2 synth_cells=39324 die_area_um2=2.9857e+05 core_area_um2=2.9822e+05 cell_area_um2=13237 wire_length_um=2.9605e+06 power_mw=208.7 period_ns=1.25 setup_slack_ns=0.01449 hold_slack_ns=0.01033 timed_endpoints=77637 exceptions=20 excepted_endpoints=20230 max_delays_ns=20 eco_cells_changed=0
   SIGNOFF PASS dtu_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The project's own checks on the ECO top:

============================ ==================================================
``make eco-flat-timing``     all 6 sessions met; setup +14.56 ps (func SS),
                             hold +9.04 ps (func and shift FF); the port
                             inputs' hold +9.04 ps at FF (``pl_data[438]``)
``make eco-ir-sum``          VDD 2.248%, VSS 2.187% (limit 3%)
``make eco-top-scan-shift``  20 chains, 94,880 bits, 0 mismatches
``make eco-vt-share``        SLVT 5.59%
============================ ==================================================
