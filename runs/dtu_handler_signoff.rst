Handler sign-off
================

The whole sign-off command ran twice on the handler's layout of run 18
(``NUM_SLOTS`` = 8, commit ``9324e3a``), with the testbench of commit
``c3c9d16``.

The first run ended SIGNOFF OPEN. Every check passed except ``structure``,
which found four unread inputs, ``fill_data[121]`` to ``[123]`` and
``fill_data[127]``. Bit 127 of a fill is reserved. With eight slots a slot
has 32 entries, and the top refuses every fill whose entry number needs
bits 121 to 123, so the handler reads only bits 116 to 120 of the entry
field. The inputs are now listed under ``[[allow]]`` in the handler's
sign-off configuration with that reason, and the pending row was removed.

The second run, on the same layout, passed::

    PASS  slack        42 of 42 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 118 s
    PASS  routing      6 of 6 items passed, 126 s
    PASS  drc          3 of 3 items passed, 403 s
    PASS  gatesim      24 of 24 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 580 s
    PASS  ir           2 of 2 items passed, 629 s
    figures: bench_host_write_gbps=51.2 synth_cells=20314 die_area_um2=17752
      power_mw=22.272 period_ns=1.25 setup_slack_ns=0.14568 hold_slack_ns=0.008055
    SIGNOFF PASS dtu_handler: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

================================ ============ ==========
Figure                           Limit        Run 18
================================ ============ ==========
setup slack, func, SS            >= 0         +145.7 ps
hold slack, func, FF             >= 0         +8.1 ps
setup slack, shift, SS           >= 0         +4.51 ns
port skew                        <= 62.5 ps   28.3 ps
clock slew at typical            <= 60 ps     26.1 ps
static IR drop                   <= 1%        0.30%
power on the workload            none         22.3 mW
utilization                      none         56.5%
die                              none         154.9 x 114.6 um
================================ ============ ==========

The DRC deck ran on 39 of the die's 192 windows, as sign-off chooses for a
die of this size; the other windows were not checked. Antenna rules do not
exist for ASAP7, so that check is not applicable. Hold at the input ports
has the least margin (8 ps at FF on ``pkt_data[476]``).

Run 19: reset bypass rebuilt
----------------------------

The top's crossings check showed that the test-mode bypass of the core
reset synchronizer, a choice between the pin and the second stage, can be
synthesized with a redundant term that wires ``rst_n`` past the
synchronizer (see Top-level crossings). The bypass is now an OR of the
second stage with ``test_mode`` AND the pin. It behaves as the choice did,
because the pin clears the second stage at once. Only the RTL of
``dtu_reset_sync`` changed, so the handler was synthesized and laid out
again with the same flow (run 19) and signed off again::

    SIGNOFF PASS dtu_handler: 26 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, goals, faults, record

The run was made with ``--record`` in a second checkout of the same tree,
where the lock has no locked folder beside it and so is not applicable;
``signoff lock`` passes in this checkout. Its figures are now in
``runs/signoff.csv``.

================================ ============ ========== ==========
Figure                           Limit        Run 18     Run 19
================================ ============ ========== ==========
setup slack, func, SS            >= 0         +145.7 ps  +64.5 ps
hold slack, func, FF             >= 0         +8.1 ps    +17.7 ps
setup slack, shift, SS           >= 0         +4.51 ns   +4.48 ns
port skew                        <= 62.5 ps   28.3 ps    59.5 ps
clock slew at typical            <= 60 ps     26.1 ps    31.5 ps
static IR drop                   <= 1%        0.30%      0.39%
power on the workload            none         22.3 mW    21.9 mW
placed cells                     none         28,956     28,173
walk step after placement        >= 100 ps    +195.8 ps  +193.5 ps
================================ ============ ========== ==========

The setup margin fell and port skew came within 3 ps of its limit, which a
small netlist change moved this far. Both need watching in the next runs.

Runs 20 and 21: checkpoint entries held against the counts
-----------------------------------------------------------

A fill that crosses a commit to its slot may be stored after the clear, so
an entry of the slot's old descriptor can stay valid under the new one. An
index at or beyond its count would then walk outside the datatype, and the
serial and restructured walk steps write differently there. The handler
now drops such a packet with error code 3 (``entry_fits`` in
``dtu_handler``), as the specification's packet walk says. The handler was
synthesized and laid out again (run 20, 20,460 cells from synthesis).

Run 20 passed every check but two. The clock check found 77 ps of clock
slew at the typical corner on the 20 registers of one leaf, against 60 ps::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 76.739 ps (at most 60), u_ckpt.valid[197]$_DFFE_PP_/CLK; 19 of 6758 pins over

That leaf also clocks the checkpoint SRAM, whose clock pin lies 50 um
from the leaf's BUFx6f: the hook after the tree hangs each SRAM on the tree
net that leaves the least hold to repair. The hook now gives the chosen
net a BUFx16f. The record check failed too, because the cell area had grown
by 2.2% over the recorded run 19.

Run 21 is run 20 with that driver, from the tree on. It was signed off
with ``--record``, so its figures are now in ``runs/signoff.csv``::

    SIGNOFF PASS dtu_handler: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

================================ ============ ========== ==========
Figure                           Limit        Run 19     Run 21
================================ ============ ========== ==========
setup slack, func, SS            >= 0         +64.5 ps   +46.4 ps
hold slack, func, FF             >= 0         +17.7 ps   +11.3 ps
setup slack, shift, SS           >= 0         +4.48 ns   +4.49 ns
port skew                        <= 62.5 ps   59.5 ps    25.0 ps
clock slew at typical            <= 60 ps     31.5 ps    33.3 ps
static IR drop                   <= 1%        0.39%      0.30%
power on the workload            none         21.9 mW    22.1 mW
placed cells                     none         28,173     28,997
mutants caught, all and control  26/30,       28/30,     27/30,
                                 14/20        19/20      19/20
================================ ============ ========== ==========

The surviving mutants of this draw are listed in the testbench's notes.
The DRC deck ran on 39 of the die's 192 windows, as in the runs before.

Signed off again with the outline goal
--------------------------------------

With the locked limits' goal on the die area (at most 17,800 um2), the
layout of run 21 was signed off again from the same database, first in a
run that wrote its figures to ``runs/signoff.csv`` and then with the
release bars, which compare every figure with that record::

    SIGNOFF PASS dtu_handler: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dtu_handler: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The figures are those of run 21 (die 17,775 um2, setup +46.4 ps, hold
+11.3 ps, 22.06 mW), and the record did not change.
