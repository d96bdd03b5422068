ECO sign-off
============

The ECO revision was signed off at both levels from the ECO tree (``make
eco-tree``), whose RTL, bench and design description carry the patches in
``eco/``. The handler is the ECO on run 21 (run 61, made by the ECO stage of commit ``b69ee3f``)
and the top is run 60 as it stands, with the ECO handler's views and GDS.
Each level has its own configuration (``signoff/dtu_handler_eco.toml`` and
``signoff/dtu_top_eco.toml``) that includes the same locked limits as the
base's, a [frozen] table that starts from the base's layout, and a goal on
the cells that the ECO changes.

Handler
-------

The record run, on twelve cores, passed in 19 minutes::

    PASS  equiv        6 of 6 items passed, 127 s
    PASS  frozen       7 of 7 items passed, 131 s
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 2 changes
    PASS  rtl          6 of 6 items passed, 186 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  clocks       10 of 10 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 152 s
    figures: bench_host_write_gbps=51.2 synth_cells=20390 die_area_um2=17775
      core_area_um2=16667 cell_area_um2=4661.4 wire_length_um=2.6368e+05
      power_mw=22.062 period_ns=1.25 setup_slack_ns=0.046351
      hold_slack_ns=0.010885 timed_endpoints=29945 exceptions=8
      excepted_endpoints=1012 max_delays_ns=11.25 eco_cells_changed=101
    SIGNOFF PASS dtu_handler_eco: 29 passed; not applicable: lock, antenna,
      rebuilt, levels, record

The [frozen] table keeps ports, clock tree, placement, pins, pin order and
outline, except the new register ``u_walk.before_zero`` (an added sink of
the tree) and the two cells whose cone the ECO replaced, ``_24106_`` and
``hold9202``. The goal ``eco_cells_changed`` adds sign-off's counts of cells
added, removed, resized and moved (99, 2, 0 and 0) against 300. The planted
fault, an RTL whose zero-tail flag has lost its input cone, was caught by
the rtl check: ``u_walk.before_zero``'s next state differs. The three
surviving mutants are the base's.

========================== ============ ============ ============
Figure                     Limit        Base, run 21 ECO, run 61
========================== ============ ============ ============
setup slack, func, SS      >= 0         +46.43 ps    +46.35 ps
hold slack, func, FF       >= 0         +11.28 ps    +10.89 ps
setup slack, shift, SS     >= 0         +4.490 ns    +4.493 ns
port skew                  <= 62.5 ps   25.0 ps      24.3 ps
clock slew at typical      <= 60 ps     33.3 ps      33.3 ps
clock skew                 none         49.7 ps      54.7 ps
static IR drop             <= 1%        0.30%        0.30%
power on the workload      none         22.06 mW     22.06 mW
cells changed              <= 300                    101
========================== ============ ============ ============

A first ECO layout had its new register on the net next to the clock root
and passed sign-off with 58.4 ps of clock slew at that register and 129.3
ps of skew; the ECO stage now moves it to a leaf (Handler ECO: zero-length
skip). A first top run failed the levels check, because the handler's run
read its layout through paths outside the ECO tree and so recorded no GDS
among its inputs, and it took the handlers' power from Liberty alone (31.3
mW). The ECO tree's build folder now links to the layouts.

Top level
---------

The top's record run, on fourteen cores, passed in 53 minutes::

    PASS  frozen       4 of 4 items passed, 122 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  power        4 of 4 items passed, 814 s
            note: each dtu_handler counts with the 22.06 mW of its own run
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 1636 s
    PASS  drc          3 of 3 items passed, 3090 s
    PASS  clocks       16 of 16 items passed, 3094 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_host_write_gbps=51.2 synth_cells=39324 die_area_um2=2.9857e+05
      core_area_um2=2.9822e+05 cell_area_um2=13070 wire_length_um=2.9751e+06
      power_mw=207.84 period_ns=1.25 setup_slack_ns=0.01526 hold_slack_ns=0.006081
      timed_endpoints=77637 exceptions=20 excepted_endpoints=20230
      max_delays_ns=20 eco_cells_changed=0
    SIGNOFF PASS dtu_top_eco: 29 passed; not applicable: lock, antenna,
      rebuilt, faults, record

The top's layout is a copy of run 60's, so sign-off's [frozen] table starts
from run 60's final netlist and keeps ports, netlist, clock tree and logic:
no cell was added, removed or resized. The levels check found the ECO
handler's own run passing on the same GDS and RTL, and the power counts
each handler with that run's 22.06 mW.

========================== ============ ============ ============
Figure                     Limit        Base, run 60 ECO
========================== ============ ============ ============
setup slack, func, SS      >= 0         +15.24 ps    +15.26 ps
hold slack, func, FF       >= 0         +6.08 ps     +6.08 ps
setup slack, shift, SS     >= 0         +16.2 ps     +16.2 ps
port skew                  <= 62.5 ps   35.9 ps      35.9 ps
clock slew at typical      <= 60 ps     36.3 ps      36.3 ps
static IR drop             <= 2%        1.95%        1.95%
power on the workload      none         207.8 mW     207.8 mW
cells of both levels       none         202,934      202,406
========================== ============ ============ ============

The ECO handler's Liberty views move the top's worst setup slack by
0.02 ps and leave every other figure as in the base.

Own checks on the ECO revision
------------------------------

================================ ==============================================
Check                            Result
================================ ==============================================
``make eco-handler-scan-shift``  2 chains of 3,379 and 3,378 flops, 0
                                 mismatches, lengths as the stitch report
``make eco-top-scan-shift``      20 chains, 94,880 bits, 0 mismatches; chains 0,
                                 2 and so on to 14 hold 3,379 flops
``make eco-vt-share``            SLVT 0.92% of the handler's cells, 4.28% of the
                                 top's
``make eco-flat-timing``         met in all six sessions: setup +7.96 ps (func,
                                 SS), hold +0.03 ps (func and shift, FF), no net
                                 without parasitics
``make eco-ir-sum``              VDD 13.648 + 2.035 mV = 2.24%, VSS 13.132 +
                                 2.111 mV = 2.18% of 0.7 V against 3%
``make eco-handler-equiv``       EQUIVALENT with scan_en and test_mode at 0
``make handoff``                 views of both levels and revisions; each
                                 standalone SDC read back alone gives the same
                                 slacks (handler +46.19 ps, top +15.14 ps at SS)
================================ ==============================================

The flat hold slack of 0.03 ps is on the top's path from ``pl_hdr[47]`` to
``u_ingress.port_offset[15]``, which reads 0.53 ps in the base. The path is
the top's own, but its input delay counts from the mean clock arrival at the
port registers, which the ECO handlers move 0.5 ps earlier (431.31 ps
against 431.81 ps at FF). The top is frozen in the ECO revision, so the path
was not repaired, and the margin is listed as open in the README.
