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

The picture is the routed top level of run 60 (Top-level closure, in
`runs/`).

## Status

Both levels are signed off, and global routing of the top after the tree
ends without overflow. The sign-off command gave SIGNOFF PASS on the
handler partition `dtu_handler` (layout of run 21, 28 checks passed in the
run that recorded its figures, 29 in the release run) and on the top level
`dtu_top` with the eight handler instances (layout of run 60, 29 checks passed in the run that recorded its figures, 30 in the release run).
The top's layout was built by the flow of commit `aec29c5`, and both
levels' runs were recorded at commit `caed8e4` (Handler sign-off and
Top-level closure, in `runs/`). RTL freeze is declared at commit
`70eec4d`, the RTL of both signed-off layouts: from there on an RTL change
needs a reason from a report, a review or a failing test. The handler's
layout is the one of run 21 unchanged. The top's layout changed from run 55
in its host pins, its global routing and its ECO margins (Top-level
closure: overflow and correlation).

The flow now forecasts sign-off: `make handler-routed-timing
top-routed-timing` extracts the routed layout as sign-off does and times
it one corner a session, and on sign-off's 200 worst ends of each session
it read slack within 1.9 ps on the optimistic side and within 0.2 ps on
the worst end at both levels (`make correlation`, Flow against sign-off in
the constraints document).

| Target | Limit | Handler (run 21) | Top (run 60) |
|---|---|---|---|
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +46.4 ps | +15.2 ps |
| Hold at FF | slack >= 0 | +11.3 ps | +6.1 ps |
| Scan shift at 10 ns, setup at SS | slack >= 0 | +4.49 ns | +16.2 ps |
| Port skew | <= 62.5 ps | 25.0 ps | 35.9 ps |
| Clock slew at typical | <= 60 ps | 33.3 ps | 36.3 ps |
| Walk step slack after placement | >= 100 ps | +193.5 ps (run 19) | |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | 51.20 GB/s |
| First write after last beat | <= 15 + n cycles | 11 + n worst (`test=ckpt_skip`) | |
| Static IR drop | 1% handler, 2% top | 0.30% | 1.95% |
| IR drop of top and handler added | <= 3% per rail | | VDD 2.24%, VSS 2.18% (`make ir-sum`) |
| Flat timing, both modes, three corners | met | | setup +6.0 ps, hold +0.5 ps (`make flat-timing`) |
| SLVT share of the routed cells | <= 35% | 0.91% | 4.28% (`make handler-vt-share top-vt-share`) |
| Synthesized cells | 20,460 / 39,332 / 203,012 planned at freeze | 20,460 | 39,332 (total 203,012) |
| Placed cells (taps and fill left out) | | 28,997 | 85,493 |
| Die | 17,800 / 298,600 um2 | 155.0 x 114.7 um, 17,775 um2, 52% utilization at the start | L in a 650.1 x 459.3 um box (298,574 um2), notch 485.1 x 144.7 um (23.5%) |
| Global routing overflow after the tree | | 9 tracks, detailed routing clean | 0 (505 tracks in run 55) |
| Power on the workload | | 22.1 mW | 207.8 mW with the eight handlers |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 19 | 27, 19 |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| Scan shift through every chain | every bit | 2 chains of 3,378 flops, 0 mismatches | 20 chains, 94,880 bits, 0 mismatches (`make top-scan-shift`) |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |

Handler figures are from its sign-off report of commit `caed8e4`, the
same layout and figures as run 21. Top figures are from the sign-off run
of run 60 at commit `caed8e4`, except where the row names another
source; the flat timing, summed IR drop, scan shift and SLVT rows were run
on those layouts. Bench figures come from the testbench through the
sign-off command's `bench` check.

Closed:

- Interface specification, plan, integration notes and review table in `doc/`. The plan's outline and sizing table give the design at RTL freeze.
- RTL of both levels, the reference model and the twelve-run testbench, which passes on both levels' sign-off `bench` check (`make bench`).
- The handler partition from synthesis to GDS with its LEF and per-corner Liberty views, each corner written in a session of its own, signed off, also with the release bars.
- The top level from synthesis to GDS with its LEF and per-corner Liberty views (`make top-abstract`), signed off: L-shaped outline with a 23.5% notch, eight handlers, strips and hub as planned, the host data pins within 50 um of the inside corner above the host port's strip, chains 16 to 19 stitched after the tree, a buffer at every port that switches, the long buses on kept buffers whose wires are bounded to their straight length, and a timing ECO on the routed top.
- Global routing of the top after the tree ends with no overflow (505 tracks in run 55): the host port's strip reaches past its data pins, the router gets up to 60 rounds, and the crossings' outer wires keep off M2 (Top-level closure, with the congestion maps).
- The flow's timing of a routed layout is compared with sign-off's net by net and end by end. The forecast on sign-off's extraction reads sign-off's worst ends within 10 ps at both levels (`make correlation`, which fails on the router's own extraction, `make correlation-bad`). The late net derate and the tighter crossing bounds are gone; the ECO's margins are set from the comparison.
- The walk step's two forms are proved equal at the handler's ports (`make walk-proof`, in CI): a handler with each form, side by side under the top's packet rule, give the same outputs in every cycle after the reset, register for register, by k-induction with SymbiYosys on z3 (35 s); bounded runs on ABC, whose traces z3 replays, reach a walk, a write that ends it, a request and a packet's end, and tell a mutant of the serial walk apart. The proof reads clock gates as enables and each SRAM as any read data, the same for both handlers while their inputs agree, which it shows, and lets the registers that the reset leaves unset hold the same values in both. The equivalence checker gave no answer there (Walk proof at the handler's ports, in `runs/`), so the open prover stands in for this step. At the walk unit the serial RTL is proved against the restructured RTL (k-induction on z3) and the restructured netlist against its RTL (the equivalence checker), `make walk-equiv`.
- The project's own checks, each seen to fail on a bad input: four-state reset simulation (`make reset-x`), floorplan checks of both levels (`make handler-check top-check`), placed-design check, scan shift simulation and SLVT share of the routed handler (`make handler-own-checks`), SLVT share of the routed top (`make top-vt-share`), scan shift simulation of the routed top through all 20 chains (`make top-scan-shift`, damaged chains in `make top-scan-shift-fault`), flat timing across the hierarchy (`make flat-timing`, bad inputs in `make flat-timing-bad`), the summed IR drop of both levels (`make ir-sum`, `make ir-sum-bad`) and the flow against sign-off (`make correlation`, `make correlation-bad`). The placed handler's netlist and the synthesized top's (with the handlers as boxes and both clocks, `make top-equiv`) are proved equal to the RTL in CI; a damaged top netlist differs (`make top-equiv-bad`, in `make signoff`).
- The ECO revision's RTL, model and testbench, as patches in `eco/` that make applies to a copy of the tree (`make eco-tree`): the walk of both forms skips a zero-length block in the same cycle with one new register, the model predicts no zero-byte write, and the bench fails on any; its thirteen runs pass on the ECO revision (`make eco-bench`), the ECO bench fails on the base revision for its zero-byte writes alone (`make eco-bench-base`), and the walk proof holds for the ECO revision on z3 (`make eco-walk-proof`, 396 s). All three run in CI.

Open:

- The top's ECO stage repairs against the router's own extraction, with margins from the comparison (25 ps of setup, 30 ps of hold, a fifth of the slew limit, lead buffers below the slowest column branches). They do not bound the router's error on every end (up to 47.7 ps of setup on run 60's column branches to H6), so a routed layout is judged by the forecast, not by the ECO's report.
- The forecast reads a few ends up to 26.8 ps (handler) and 12.5 ps (top) worse than sign-off, with sign-off's own SPEF too; the two timers' difference was not traced.
- Flat timing of run 60 holds 0.5 ps of hold at the fast corner (`pl_hdr[47]` to the ingress) and 6.0 ps of setup at SS, less than the top alone reads.
- Sign-off's own comparison of the top's synthesized netlist with its RTL rests on random simulation for 6 of 54,435 compare points (`u_host_port.write_bytes`). The project's check proves those points too (`make top-equiv`), and sign-off proves the routed netlist equal to the synthesized one at every point, but sign-off's note stands.
- Four mutants survive, with the reason the testbench's notes give.
- Sign-off's DRC ran on a sample of windows, as it draws them. Markers in the rules that stock blocks break too are not judged.
- The ECO revision is built on the routed handler but not yet signed off (Handler ECO: zero-length skip, in `runs/`). `make eco-handler` carries the base's scan chains into the synthesized ECO netlist, has the routed base take it on with every other cell locked and routes the changed nets: 101 cells changed (limit 300), no clock buffer added, the routed netlist proved equal to the patched RTL (`make eco-handler-equiv`; its damaged-netlist trial, `make eco-handler-equiv-bad`, still ends without an answer from the checker and is a listed miss), setup +46.3 ps and hold +10.9 ps on sign-off's extraction, the walk's registers at +105.8 ps (+135.5 in the base). Its GDS and views, the top with them, the ECO sign-off configurations and runs, the scan shift with the lengthened chain, the hand-off views and the release are open.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: units, memories, pipeline, walk step, clocks, floorplan, power, ECO rule |
| `doc/interface.rst` | ports, registers, datatype walk, errors and resets, enough to verify from |
| `doc/integration.rst` | the two revisions, hand-off views, clocks, reset sequencing, programming order, scan |
| `doc/walk_restructuring.rst` | the walk step's serial and restructured forms, the proof of their equality at the ports, and their timing from placement to sign-off in both revisions |
| `doc/constraints.rst` | how every budget, derate and exception is derived |
| `doc/design_review.rst` | the review table and the run that covers each finding |
| `runs/` | the table of runs (`runs/runs.csv`), a record of each run that decided something, sign-off figures (`runs/signoff.csv`), layout pictures |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building

You need the installed tools named in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, Verilator, OpenROAD, KLayout,
Yosys with its SystemVerilog reader, SymbiYosys with z3 and ABC for the
walk proofs, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels with coverage, the walk proof at the handler's ports, equivalence of the synthesized top with the RTL, the handler through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, floorplan checks, and the ECO revision's bench and walk proof |
| `make synth-handler synth-top` | synthesis of each level, cell counts in the log |
| `make handler-place`, `handler-cts`, `handler-route`, `handler-final`, `handler-abstract` | the handler's layout stages and its views for the top |
| `make top-floorplan top-place top-cts top-route top-final` | the top level's layout stages; the final stage runs the timing ECO on the routed top ahead of the fillers |
| `make top-abstract` | the top's LEF and Liberty views, one corner a session |
| `make bench` | the testbench through the sign-off command on the RTL |
| `make walk-equiv` | the walk step's serial form against its restructured form at the walk unit, and a try at the handler's ports with the equivalence checker, which gives no answer |
| `make walk-proof` | the walk step's two forms at the handler's ports, with the open prover, a cover run and a mutant |
| `make walk-forms` | the walk step's two forms synthesized and placed in the routed handler's outline, macro and pin places, and their walk registers' slack after placement at the slow corner beside the base's placed handler, in `build/walk_forms/summary.txt` (`-j2` with `PNR_THREADS=4` runs the forms side by side) |
| `make handler-own-checks` | scan shift simulation and SLVT share of the routed handler, with their bad inputs |
| `make top-scan-shift` | scan shift simulation of the routed top with its eight handlers, and `make top-scan-shift-fault` on damaged chains |
| `make flat-timing`, `make ir-sum` | flat timing of the top with its eight handlers in every mode and corner, and the two levels' IR drop added per rail, after both sign-off runs |
| `make handler-routed-timing top-routed-timing`, `make correlation` | the forecast of sign-off's timing from the routed layouts, and its comparison with both sign-off runs |
| `make eco-tree`, `make eco-bench`, `make eco-walk-proof` | the ECO revision's tree, bench and walk proof |
| `make eco-handler`, `make eco-handler-equiv`, `make eco-count-bad` | the ECO on the routed handler with its count of changed cells, the routed ECO netlist against the patched RTL, and the count on a bad input |
| `make eco-handler-abstract`, `make eco-top-abstract` | the ECO handler's final report, GDS and views, and the base's routed top with the ECO handler's GDS, with its views |
| `make signoff-handler-eco signoff-top-eco`, `make eco-own-checks` | the ECO revision's two sign-off runs, from the ECO tree, and its scan shift, SLVT share, flat timing and summed IR drop |
| `make walk-timing-routed` | the walk's registers after routing and on sign-off's extraction, base and ECO |
| `make handoff` | the hand-off views of both levels and revisions in `build/handoff/` |
| `make signoff` | both revisions of both levels from a clean checkout: layouts, the ECO stage, the four sign-off runs, the project's own checks and the hand-off views, two jobs at a time; `RELEASE=1` applies the release bars, and `SIGNOFF_JOBS` sets the sign-off command's cores |

A layout takes minutes (the top about ten on eight threads, the ECO stage
one); the top's sign-off run takes well over an hour, most of it in DRC and
the clock check. `PNR_THREADS` sets the router's threads (8 by default), and runs
repeat exactly at a fixed count.

`build/` holds every result and is never committed.
