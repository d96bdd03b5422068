# Bouar-DTU

Bouar-DTU is the derived-datatype unpack engine of a 400G HPC NIC. It takes
the receive pipeline's payload stream, dispatches each packet to one of eight
handler partitions, walks the packet's three-level datatype and writes every
payload byte once to its host address, on one credit-based host write port of
64 bytes a cycle. The top level `dtu_top` holds the eight instances
`u_handler0` to `u_handler7` of the hardened partition `dtu_handler`, the
ingress, distribution and merge logic, the completion counters and an AHB-Lite
register port. It is built in ASAP7 for 800 MHz at the SS corner.

![Placed top level](runs/dtu_top_3_place.png)

The picture is the placed top level of run 14 in `runs/dtu_top_place.rst`.

## Status

The handler partition `dtu_handler` is signed off: the sign-off command
gave SIGNOFF PASS on its layout of run 19, built from the RTL of commit
`8a06a4f` (`runs/dtu_handler_signoff.rst`). The top level `dtu_top` is
placed, clock-treed and routed, but its routing is not clean, so the design
as a whole is not signed off. Top figures come from run 26 on the flow of
commit `150f389` with the handler's run 18 views (`runs/dtu_top_route.rst`);
bench figures from the testbench of commit `c3c9d16`.

| Target | Limit | Handler | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +64.5 ps | -102.0 ps (+44.9 ps placed) | handler: sign-off of run 19; top: sign-off timing of run 26, placement run 14 |
| Hold at FF | slack >= 0 | +17.7 ps | -129.8 ps | handler run 19; top run 26 |
| Scan shift at 10 ns | slack >= 0 | +4.48 ns setup | -28.3 ps setup | handler run 19; top run 26 |
| Walk step slack after placement | >= 100 ps | +193.5 ps | | handler run 19 |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | | `test=workload` on RTL |
| First write after last beat | <= 15 + n cycles | 11 + n worst | | `test=ckpt_skip` on RTL |
| Static IR drop | 1% handler, 2% top | 0.39% | not run | handler run 19 |
| SLVT share | <= 35% | 1.46% routed | 0.4% synthesized | `make handler-vt-share` (run 18); top: `runs/cells.rst` |
| Cells | 24,000 / 17,000 / 209,000 | 20,271 | 39,278 | total 201,438 (handler from run 19), `runs/cells.rst` |
| Mutants caught | 26 of 30, 14 of 20 | 28, 19 | 28, 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | `signoff --only coverage` |
| Scan shift through every chain | every bit | 2 chains of 3,378 flops, 0 mismatches | not run | `make handler-scan-shift` (run 18) |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | 1,645 router markers; DRC and LVS not run | handler run 19; top run 26 |

Closed:

- Interface specification, plan, integration notes and review table in `doc/`.
- RTL of both levels, the reference model and the twelve-run testbench, which passes on both levels' sign-off `bench` check (`make bench`).
- The handler partition from synthesis to GDS with its LEF and per-corner Liberty views, signed off (SIGNOFF PASS, 28 checks passed, 6 not applicable).
- The top level's floorplan, placement, clock tree and scan chains: L-shaped outline with a 23.5% notch, eight handlers, strips and hub as planned, chains 16 to 19 stitched after the tree.
- The project's own checks, each seen to fail on a bad input: four-state reset simulation (`make reset-x`), floorplan checks of both levels (`make handler-check top-check`), placed-design check, scan shift simulation and SLVT share of the routed handler (`make handler-own-checks`). The placed handler's netlist is proved equal to the RTL in CI.

Open:

- The top level: run 26 routes completely but leaves 1,645 router markers (1,252 where the host pins meet the notch's obstruction, 289 on grid ends at the die edges), global routing after the tree still overflows by 2,909 tracks, and extraction refuses the layout. Its clock tree came out about 200 ps later than in run 25 for no cause found yet, and hold repair stopped at its limit. Sign-off timing on it misses setup on the far handlers' scan inputs (-102.0 ps) and hold on the fill inputs (-129.8 ps). Every check that needs a clean layout stands in `signoff/pending`; see `runs/dtu_top_route.rst`.
- The top's crossings check passes on its synthesized netlist since the reset bypass was rebuilt (`runs/dtu_top_crossings.rst`); it has not run on a routed top.
- The handler's port skew is 59.5 ps against a limit of 62.5 ps in run 19.
- Flat timing across the hierarchy and the summed IR drop of both levels are not run, since the top has no routed layout.
- The walk step's two forms are proved equal at the walk unit's ports (k-induction on z3 under the handler's three rules, with the equivalence checker proving the netlist against its RTL), not at the handler's ports: with the checkpoint data free at the SRAM pins, an entry whose index is not below its count makes the two forms write differently. The specification forbids such entries.
- The ECO revision is not built. Its rule is in the plan.
- RTL freeze is not declared.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: units, memories, pipeline, walk step, clocks, floorplan, power, ECO rule |
| `doc/interface.rst` | ports, registers, datatype walk, errors and resets, enough to verify from |
| `doc/integration.rst` | hand-off views, clocks, reset sequencing, programming order |
| `doc/constraints.rst` | how every budget, derate and exception is derived |
| `doc/design_review.rst` | the review table and the run that covers each finding |
| `runs/` | the table of runs (`runs/runs.csv`), a record of each run that decided something, layout pictures |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building

You need the installed tools named in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and the
`signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the handler through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, floorplan checks |
| `make synth-handler synth-top` | synthesis of each level, cell counts in the log |
| `make handler-place`, `handler-cts`, `handler-route`, `handler-final`, `handler-abstract` | the handler's layout stages and its views for the top |
| `make top-floorplan top-place top-global-route top-cts top-route top-final` | the top level's layout stages |
| `make bench` | the testbench through the sign-off command on the RTL |
| `make walk-equiv` | the walk step's serial form against its restructured form |
| `make handler-own-checks` | scan shift simulation and SLVT share of the routed handler, with their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (not yet run end to end) |

`build/` holds every result and is never committed.
