Top-level sign-off
==================

The whole sign-off command ran on the routed top of run 55 (commit
``1669d0c``, RTL of commit ``70eec4d``) with the handler of run 21 as its
eight hardened instances, on twelve cores, and passed in about 75
minutes::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  crossings    12 of 12 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 797 s
    PASS  slack        48 of 48 items passed, 808 s
    PASS  lvs          7 of 7 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 1552 s
    PASS  clocks       16 of 16 items passed, 4067 s
    PASS  drc          3 of 3 items passed, 4250 s
    figures: bench_host_write_gbps=51.2 synth_cells=39324 die_area_um2=2.9857e+05
      core_area_um2=2.9822e+05 cell_area_um2=13525 wire_length_um=2.9757e+06
      power_mw=208.41 period_ns=1.25 setup_slack_ns=0.022274 hold_slack_ns=0.019837
      timed_endpoints=77637 exceptions=20 excepted_endpoints=20230 max_delays_ns=20
    SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

================================ ============ ==========
Figure                           Limit        Run 55
================================ ============ ==========
setup slack, func, SS            >= 0         +22.3 ps
hold slack, func, FF             >= 0         +19.8 ps
setup slack, shift, SS           >= 0         +67.9 ps
port skew                        <= 62.5 ps   28.5 ps
clock slew at typical            <= 60 ps     31.2 ps
clock latency                    none         764 ps
static IR drop                   <= 2%        1.95%
power on the workload            none         208.4 mW
placed cells of the top          none         89,731
utilization                      none         52.3%
line and branch coverage         90%          100%, 100%
mutants caught, all and control  26/30, 14/20 90%, 95%
================================ ============ ==========

The power counts each handler with the 22.06 mW of its own sign-off run.
The IR drop is static, fed from the top's 30 pin shapes on M9 for each
rail. Its worst point, 13.7 mV on VDD, lies at H4's grid pins.

The same commit's own checks on run 55:

========================= ====================================================
Check                     Result
========================= ====================================================
``make flat-timing``      met in all six sessions: setup +25.1 ps (func, SS),
                          hold +18.5 ps (func and shift, FF), no net without
                          parasitics; each bad input failed
``make ir-sum``           VDD 13.70 + 2.04 mV = 2.25%, VSS 13.13 + 2.11 mV =
                          2.18% of 0.7 V against 3%; each bad input failed
``make top-scan-shift``   20 chains shifted in full, 94,880 bits, no
                          mismatch; each damaged chain failed
``make top-abstract``     LEF and the three Liberty views, each corner in a
                          session of its own
========================= ====================================================

A clean clone of commit ``8b10b8b``, built with ``make handler-abstract
top-final`` on eight threads, gave every stage's database of both levels
with the same checksum as the signed-off layouts (handler ``5_3_fillcell``
``96d3f726``, top ``5_3_fillcell`` ``ee672e06``), so the committed flow
repeats run 55. Run 55 itself was built in two steps, the route of run 52
and the ECO stage of commit ``1669d0c``.

A clean clone of commit ``723318c`` then ran ``make signoff`` as one command,
with ten sign-off cores and eight router threads. It rebuilt both levels and
their views, and the sign-off command passed on each with the figures above
(handler: 27 passed; top: 29 passed; in both the lock check had nothing to
compare in that folder). The run took 1 h 29 min to the point where it
stopped, with 20 GB at the peak; the top's DRC took 3,820 s of it. It stopped
at the handler's SLVT-share trial on a bad input: its 1% limit lay above the
layout's 0.91% share, so the check passed where it had to fail. Before that,
the top's views, its scan shift through all 20 chains with the damaged
chains caught, its SLVT share (4.16%) and the handler's scan shift with its
damaged chains had passed. With the
limit at 0.1% (commit ``b20c3d0``) the rest of ``make signoff`` ran in the
same build folder and passed: the handler's scan shift again, both SLVT
trials, the four-state reset check with its fault, flat
timing (setup +25.14 ps, hold +18.53 ps, the same as above) with its bad
inputs, and the summed IR drop with its bad inputs.

What sign-off noted without failing:

* Equivalence of the routed netlist with the RTL is not a full proof: 6 of
  54,435 compare points (``u_host_port.write_bytes``) rest on 20,000
  random cycles. Sign-off's ``equiv`` check proves the routed netlist equal
  to the synthesized one at every point, and its ``rtl`` check leaves those
  six to simulation. The project's ``make top-equiv`` (commit ``85c5c7a``)
  proves the synthesized top equal to the RTL at every point, with the
  eight handlers as boxes compared at their 6,464 pins, both clocks and
  ``scan_en`` at 0, in 12 s (667 outputs and 15,974 register bits); the
  same run on a copy whose gate before ``u_host_port.write_bytes[0]`` was
  turned from XOR to XNOR (``make top-equiv-bad``) ended with a difference.
* Four mutants survive (two in the top's own logic, two in the handlers'
  reset synchronizer bypass). They are the ones that the testbench's notes
  list, with the reason no sequence at the top's ports shows them.
* The handlers are timed by their Liberty views, not flat; the project's
  flat timing check above reads both netlists with sign-off's parasitics.
* LVS traces the GDS's metal and vias to the cells' pins, since ASAP7 has
  no LVS deck, and does not look inside the handlers.
* One set of RC rules serves the slow and the fast corner.
* The DRC deck ran on 608 of the die's 3,036 windows, as sign-off draws
  them, and 343,040 markers in 16 rules that stock blocks break too were
  not judged.

An earlier full run on run 42 was stopped in its DRC, after 177 of 608
windows. Before that it had failed electrical (6 pins over the slew limit),
slack (setup -5.5 ps on the register read across the crossing) and
exceptions (the functional bound from ``rst_n`` to the outputs matched no
path in any mode), and passed every other check that ended.
