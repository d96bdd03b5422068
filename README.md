# Bouar-DTU

Bouar-DTU is the derived-datatype unpack engine of a 400G HPC NIC. It takes
the receive pipeline's payload stream, dispatches each packet to one of eight
handler partitions, walks the packet's three-level datatype and writes every
payload byte once to its host address, on one credit-based host write port of
64 bytes a cycle. The top level `dtu_top` holds the eight instances
`u_handler0` to `u_handler7` of the hardened partition `dtu_handler`, the
ingress, distribution and merge logic, the completion counters and an AHB-Lite
register port. It is built in ASAP7 for 800 MHz at the SS corner.

![Routed top level](runs/dtu_top_6_final.png)

The picture is the routed top level of run 55 (Top-level congestion, clock
tree and routing, in `runs/`).

## Status

Both levels are signed off. The sign-off command gave SIGNOFF PASS on the
handler partition `dtu_handler` (layout of run 21, 28 checks passed, recorded in Handler
sign-off) and on the top level `dtu_top` with the
eight handler instances (layout of run 55 at commit `1669d0c`, 29 checks
passed, recorded in Top-level sign-off). The project's own checks pass on the
same layouts. RTL freeze is declared at commit `70eec4d`, the RTL of both
signed-off layouts: from there on an RTL change needs a reason from a
report, a review or a failing test, and line and branch coverage runs in CI
with the function checks. A clean clone of commit `8b10b8b`, built with
`make handler-abstract top-final` on eight threads, gave every stage's
database with the same checksum as the signed-off layouts of both levels.
A clean clone of commit `723318c` ran `make signoff` as one command: both
levels were rebuilt and signed off again with the same figures (SIGNOFF
PASS; the lock check had nothing to compare in that folder, as in CI), in
1 h 29 min with ten sign-off cores and 20 GB at the peak. It stopped at the
handler's SLVT-share trial on a bad input, whose 1% limit lay above the
layout's 0.91% share; with the limit at 0.1% (commit `b20c3d0`) the rest of
`make signoff` ran in the same build and passed, each bad input failing.

| Target | Limit | Handler (run 21) | Top (run 55) |
|---|---|---|---|
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +46.4 ps | +22.3 ps |
| Hold at FF | slack >= 0 | +11.3 ps | +19.8 ps |
| Scan shift at 10 ns, setup at SS | slack >= 0 | +4.49 ns | +67.9 ps |
| Port skew | <= 62.5 ps | 25.0 ps | 28.5 ps |
| Clock slew at typical | <= 60 ps | 33.3 ps | 31.2 ps |
| Walk step slack after placement | >= 100 ps | +193.5 ps (run 19) | |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | 51.20 GB/s |
| First write after last beat | <= 15 + n cycles | 11 + n worst (`test=ckpt_skip`) | |
| Static IR drop | 1% handler, 2% top | 0.30% | 1.95% |
| IR drop of top and handler added | <= 3% per rail | | VDD 2.25%, VSS 2.18% (`make ir-sum`) |
| Flat timing, both modes, three corners | met | | setup +25.1 ps, hold +18.5 ps (`make flat-timing`) |
| SLVT share of the routed cells | <= 35% | 0.91% | 4.16%; 1.82% of all cells (`make handler-vt-share top-vt-share`) |
| Synthesized cells | 24,000 / 17,000 / 209,000 | 20,460 | 39,332 (total 203,012) |
| Placed cells (taps and fill left out) | | 28,997 | 89,731 |
| Die | | 155.0 x 114.7 um, 17,775 um2, 52% utilization at the start | L in a 650.1 x 459.3 um box, notch 485.1 x 144.7 um (23.5%), 228,373 um2 |
| Power on the workload | | 22.1 mW | 208.4 mW with the eight handlers |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 19 | 27, 19 |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| Scan shift through every chain | every bit | 2 chains of 3,378 flops, 0 mismatches (run 21) | 20 chains, 94,880 bits, 0 mismatches (`make top-scan-shift`) |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |

Handler figures are from its sign-off report, rebuilt at commit `d5c4397`
with the same layout as run 21 (28,997 placed cells). Top figures are from
the sign-off run of run 55 at commit `1669d0c`, except where the row
names another source. Bench figures come from the testbench through the
sign-off command's `bench` check.

Closed:

- Interface specification, plan, integration notes and review table in `doc/`.
- RTL of both levels, the reference model and the twelve-run testbench, which passes on both levels' sign-off `bench` check (`make bench`).
- The handler partition from synthesis to GDS with its LEF and per-corner Liberty views, each corner written in a session of its own, signed off (SIGNOFF PASS, 28 checks passed, 6 not applicable).
- The top level from synthesis to GDS with its LEF and per-corner Liberty views (`make top-abstract`), signed off (SIGNOFF PASS, 29 checks passed, 5 not applicable): L-shaped outline with a 23.5% notch, eight handlers, strips and hub as planned, chains 16 to 19 stitched after the tree, a buffer at every port that switches, the long buses on kept buffers whose wires are bounded to their straight length, and a timing ECO on the routed top against extracted wires (Top-level congestion, clock tree and routing, sections Runs 41 to 50 and Runs 51 to 55).
- The walk step's two forms are proved equal at the handler's ports (`make walk-proof`, in CI): a handler with each form, side by side under the top's packet rule, give the same outputs in every cycle after the reset, register for register, by k-induction with SymbiYosys and yices; a cover run reaches a walk that writes and ends, and a mutant of the serial walk is told apart. The proof reads clock gates as enables and each SRAM as any read data, the same for both handlers while their inputs agree, which it shows, and lets the registers that the reset leaves unset hold the same values in both. The equivalence checker gave no answer there (Walk proof at the handler's ports, in `runs/`), so the open prover stands in for this step. At the walk unit the serial RTL is proved against the restructured RTL (k-induction on z3) and the restructured netlist against its RTL (the equivalence checker), `make walk-equiv`.
- The project's own checks, each seen to fail on a bad input: four-state reset simulation (`make reset-x`), floorplan checks of both levels (`make handler-check top-check`), placed-design check, scan shift simulation and SLVT share of the routed handler (`make handler-own-checks`), SLVT share of the routed top (`make top-vt-share`), scan shift simulation of the routed top through all 20 chains (`make top-scan-shift`, damaged chains in `make top-scan-shift-fault`), flat timing across the hierarchy (`make flat-timing`, bad inputs in `make flat-timing-bad`) and the summed IR drop of both levels (`make ir-sum`, `make ir-sum-bad`). The placed handler's netlist and the synthesized top's (with the handlers as boxes and both clocks, `make top-equiv`) are proved equal to the RTL in CI; a damaged top netlist differs (`make top-equiv-bad`, in `make signoff`).

Open:

- The top's layout reaches sign-off through margins that make up for the flow's faster reading of long wires (late net derate 1.15, crossing bounds 60 ps tighter, hold 30 ps and 20% of the slew limit in the ECO, a lead buffer below the slowest column branches' pins). They were set from runs 42 to 55 and are no model of sign-off's extraction (Top-level congestion, clock tree and routing, section Not done or not checked).
- Global routing of the top after the tree still overflows by 505 tracks, though detailed routing ends clean.
- Sign-off's own comparison of the top's synthesized netlist with its RTL rests on random simulation for 6 of 54,435 compare points (`u_host_port.write_bytes`). The project's check proves those points too (`make top-equiv`), and sign-off proves the routed netlist equal to the synthesized one at every point, but sign-off's note stands.
- Four mutants survive, with the reason the testbench's notes give.
- Sign-off's DRC ran on a sample of windows, as it draws them: 39 of the handler's 192 and 608 of the top's 3,036. Markers in the rules that stock blocks break too (12 rules at the handler, 16 at the top) are not judged.
- The ECO revision is not built. Its rule is in the plan.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: units, memories, pipeline, walk step, clocks, floorplan, power, ECO rule |
| `doc/interface.rst` | ports, registers, datatype walk, errors and resets, enough to verify from |
| `doc/integration.rst` | hand-off views, clocks, reset sequencing, programming order |
| `doc/constraints.rst` | how every budget, derate and exception is derived |
| `doc/design_review.rst` | the review table and the run that covers each finding |
| `runs/` | the table of runs (`runs/runs.csv`), a record of each run that decided something, sign-off figures (`runs/signoff.csv`), layout pictures |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building

You need the installed tools named in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, Verilator, OpenROAD, KLayout,
Yosys with its SystemVerilog reader, SymbiYosys with z3 and yices for the
walk proofs, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels with coverage, the walk proof at the handler's ports, equivalence of the synthesized top with the RTL, the handler through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, floorplan checks |
| `make synth-handler synth-top` | synthesis of each level, cell counts in the log |
| `make handler-place`, `handler-cts`, `handler-route`, `handler-final`, `handler-abstract` | the handler's layout stages and its views for the top |
| `make top-floorplan top-place top-cts top-route top-final` | the top level's layout stages; the final stage runs the timing ECO on the routed top ahead of the fillers |
| `make top-abstract` | the top's LEF and Liberty views, one corner a session |
| `make bench` | the testbench through the sign-off command on the RTL |
| `make walk-equiv` | the walk step's serial form against its restructured form at the walk unit, and a try at the handler's ports with the equivalence checker, which gives no answer |
| `make walk-proof` | the walk step's two forms at the handler's ports, with the open prover, a cover run and a mutant |
| `make handler-own-checks` | scan shift simulation and SLVT share of the routed handler, with their bad inputs |
| `make top-scan-shift` | scan shift simulation of the routed top with its eight handlers, and `make top-scan-shift-fault` on damaged chains |
| `make flat-timing`, `make ir-sum` | flat timing of the top with its eight handlers in every mode and corner, and the two levels' IR drop added per rail, after both sign-off runs |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks; run as one command on a clean clone, see Status |

A layout takes minutes (the top about ten on eight threads); the top's
sign-off run takes well over an hour, most of it in DRC and the clock
check. `PNR_THREADS` sets the router's threads (8 by default), and runs
repeat exactly at a fixed count.

`build/` holds every result and is never committed.
