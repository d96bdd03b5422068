Top-level closure: overflow and correlation
===========================================

Runs 56 to 59 of the top take the signed-off layout of run 55 to zero
overflow in global routing after the tree, and replace the margins that
made up for the router's own extraction by margins measured against
sign-off. The handler is the one of run 21 throughout, and the top's
netlist is the one of run 55 (39,332 cells).

Global routing after the tree
-----------------------------

Run 55 ended global routing after the tree with 505 tracks over on 497
gcell edges, all on the horizontal layers, and detailed routing then
closed without markers::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             2309863        779913           33.76%             1 /  0 / 106
  M4             2248479        951833           42.33%             2 /  0 / 280
  M6             1360625        590818           43.42%             1 /  0 / 94

Binned by 50 um, 473 of those tracks lay in the north strip at x = 200 to
250 um and y = 250 to 350 um, below the notch's south edge. The nets on the
over-full edges there were driven by the first merge stage (532 of 1,060),
the host data port buffers (257) and the host port (193). The host port's
strip ended at x = 210 um, 45 um past the inside corner, while its 576 data
and byte enable pins ran along the notch's south edge from x = 171 to
291 um. Its merged registers therefore sat at the strip's east edge next
to the first merge stage's output registers, and two thirds of its
outputs ran east again over the merge stage to their pins, crossing the
629-bit bus that comes west into the port.

============ ================================================== ======== =========
Run          Change                                             Overflow Map
============ ================================================== ======== =========
55           as signed off                                      505      ``dtu_top_grt_run55.png``
56           host data pins within 50 um of the corner, the     3        ``dtu_top_grt_run56.png``
             host strip to 60 um past it
57           run 56 with the margins of the correlation below   7
58 (trial)   run 57's tree, up to 60 rounds                     1        ``dtu_top_grt_run58.png``
59           run 58 with the crossings' outer wires off M2      0
============ ================================================== ======== =========

Overflow is the router's last count after the tree, in tracks. Run 57
reads its timing without the 15% late net derate from placement on, so its
placement differs from run 56's, and the three and seven tracks left lay in
other places:
single edges in the south strip (x = 120 and 244 um), at the hub's south
edge and in the north strip of column 3. In run 57 the count still fell by
about one track every other round when the 30th round ended, so the flow
now allows 60 rounds. Run 58, global routing alone on run 57's tree, ended
after 47 rounds with one track over on M2 at (65.6, 33.6) um, in the
AHB-Lite slave's part of the south strip. Two wires from the crossing
buffers below H0 to their loads (``hub_crossing_down_291_out`` and
``_364_out``) and an H0 lead met the slave's own nets on that edge. The
crossing wires run east through the slave on their way to the crossing,
and M2 is the layer that the slave's cells need for their own wiring.
Run 59 keeps the 872 crossing wires on M3 to M7, and its global routing
after the tree ends after 30 rounds with no overflow on any layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             2309336        762310           33.01%             0 /  0 /  0
  M4             2248479        943842           41.98%             0 /  0 /  0
  M6             1360625        589960           43.36%             0 /  0 /  0
  Total         16187415       5279657           32.62%             0 /  0 /  0

The maps bin the router's congestion report into 5 um squares over the
outline (handlers grey, notch purple, blue to red for rising overflow,
scaled to the worst bin). Run 59 has no map, because its router wrote no
congestion report. ``make top-congestion-map`` draws the same map of a
trial route.

The router also warns (GRT-9012) that 13% of the die asks for more than
detailed routing can fill. It said the same, 12%, on run 55, whose detailed
routing ended without markers, and that warning was not followed further.

Flow against sign-off
---------------------

The comparison is described, with its tables, under Flow against sign-off
in the constraints document. On run 55 the flow as it stood (the router's
extraction, the layout's constraints with the 15% late net derate and the
tighter crossings, both corners in one session) read the top's worst
setup end 17.0 ps worse than sign-off, and sign-off's 200 worst setup ends
22.3 ps worse on average, up to 57.6 ps. The router's extraction alone,
under the functional constraints, read them from 38.8 ps worse to 23.8 ps
better. The forecast, the open extractor in sign-off's setting timed one
corner a session, read them from 12.6 ps worse to 3.7 ps better, and the
hold ends within 0.1 ps.

Runs 56, 57, 59 and 60 were each forecast before sign-off:

======== ======================= ====================== =======================
Run      ECO report (router)     Forecast               Sign-off
         setup / hold, ps        setup / hold, ps       setup / hold, ps
======== ======================= ====================== =======================
56       +23.8 / +10.8           +9.3 / +10.2           +9.3 / +10.2 (timing
                                                        only, run stopped)
57       +42.3 / +10.1           +11.3 / +0.0           not run
59       +31.3 / +17.5           +8.8 / +1.1            not run
60       +30.1 / +7.8            +15.1 / +6.1           +15.2 / +6.1
======== ======================= ====================== =======================

Run 56 kept the old margins, so its ECO report reads setup with the late
net derate. Runs 57 and 59 show why the hold margin stays at 30 ps: the
router read the merge stages' skid and output registers 9 to 13 ps (run 57)
and 19 to 25 ps (run 59) better than sign-off's extraction, because they
sit behind gated branches some 280 ps deeper than the handler pins that
feed them. Run 56's sign-off was stopped after its timing, power and LVS
checks had passed, once run 57 had replaced it.

Run 60's first sign-off run failed LVS, because its GDS placed the two
mirrored handlers by an empty outline (``gds/cells``: u_handler0 and
u_handler7 not at their place). The GDS merge's technology file had been
kept from a build in another folder, and its relative LEF path no longer
found the handler. A new import now clears that file. The GDS was merged
again, with the same DEF, and run 60 signed off on it.

Sign-off of run 60
------------------

The whole sign-off command ran on run 60 and wrote its figures to
``runs/signoff.csv`` (1 h 25 min on eight cores, most of it in DRC)::

    PASS  slack        48 of 48 items passed, 579 s
    PASS  lvs          7 of 7 items passed, 903 s
    PASS  ir           2 of 2 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 5098 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ============ ========== ==========
Figure                           Limit        Run 55     Run 60
================================ ============ ========== ==========
setup slack, func, SS            >= 0         +22.3 ps   +15.2 ps
hold slack, func, FF             >= 0         +19.8 ps   +6.1 ps
setup slack, shift, SS           >= 0         +67.9 ps   +16.2 ps
port skew                        <= 62.5 ps   28.5 ps    35.9 ps
clock slew at typical            <= 60 ps     31.2 ps    36.3 ps
static IR drop                   <= 2%        1.95%      1.95%
power on the workload            none         208.4 mW   207.8 mW
die area (goal)                  <= 298,600   298,574    298,574
placed cells                     none         89,731     85,493
mutants caught, all and control  26/30, 14/20 27, 19     27, 19
================================ ============ ========== ==========

An earlier run of the same layout, started while the handler's own run
was emptying its folder, failed ``levels`` (no handler run had judged the
GDS) and so counted the top's power without the handlers (31.3 mW); its
record was taken back and the run repeated alone. A release run started
beside it was stopped by the machine's memory limit (18 GB in one of its
processes, with the other run's peak on top), and was started again, alone,
once the record existed. It compared every figure with the record and
passed with ten cores in 1 h 22 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean clone of commit ``996fe38`` passed ``make ci`` (the test command,
the ECO revision's bench and proof included) in 40 minutes beside that
run.

The project's own checks on run 60 and the handler of run 21:

================================= ================================================
Check                             Result
================================= ================================================
``make flat-timing``              6 sessions met; setup +6.0 ps at SS
                                  (``u_reset_sync.stage2`` to ``ck_credit``), hold
                                  +0.5 ps at FF (``pl_hdr[47]`` to the ingress)
``make ir-sum``                   VDD 13.6 + 2.0 mV = 2.24%, VSS 13.1 + 2.1 mV =
                                  2.18% (limit 3%)
``make top-scan-shift``           20 chains, 94,880 bits, 0 mismatches; each
                                  damaged chain caught
``make top-vt-share``             SLVT 4.28% of the top's routed cells
``make handler-own-checks``       scan shift of both chains, SLVT 0.91%, both
                                  bad inputs fail
``make correlation``              every session within 10 ps; the router's
                                  extraction fails, as it must
================================= ================================================

The flat timing is tighter than the top alone reads (+15.2 and +6.1 ps).
Flat, the handlers are timed by their own netlists and SPEF rather than by
their views; which part of the difference that explains was not traced.
