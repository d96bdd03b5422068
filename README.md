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

The picture is the placed top level of run 29, with its cell density, in
`runs/dtu_top_route.rst`.

## Status

The handler partition `dtu_handler` is signed off: the sign-off command
gave SIGNOFF PASS on its layout of run 21, built from the RTL of commit
`70eec4d` with the flow of commit `449b0a5` (`runs/dtu_handler_signoff.rst`).
The top level `dtu_top` is placed and clock-treed with timing met on
estimates (run 29, flow of commit `2237f17`), but no run has routed it clean,
so the design as a whole is not signed off. The top's figures after routing
and sign-off timing still come from run 26 (`runs/dtu_top_route.rst`). Bench
figures come from the testbench of commit `45882cc`.

| Target | Limit | Handler | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +46.4 ps | +41.6 ps after the tree on estimates; -102.0 ps at sign-off of run 26 | handler: sign-off of run 21; top: run 29, run 26 |
| Hold at FF | slack >= 0 | +11.3 ps | +10.0 ps after the tree on estimates; -129.8 ps at sign-off of run 26 | handler run 21; top runs 29 and 26 |
| Scan shift at 10 ns | slack >= 0 | +4.49 ns setup | -28.3 ps setup at sign-off of run 26 | handler run 21; top run 26 |
| Port skew | <= 62.5 ps | 25.0 ps | not run | handler run 21 |
| Walk step slack after placement | >= 100 ps | +193.5 ps | | handler run 19 |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | | `test=workload` on RTL |
| First write after last beat | <= 15 + n cycles | 11 + n worst | | `test=ckpt_skip` on RTL |
| Static IR drop | 1% handler, 2% top | 0.30% | not run | handler run 21 |
| SLVT share | <= 35% | 1.46% routed | 0.4% synthesized | `make handler-vt-share` (run 18); top: `runs/cells.rst` |
| Cells | 24,000 / 17,000 / 209,000 | 20,460 | 39,361 | total 203,041, `runs/cells.rst` |
| Mutants caught | 26 of 30, 14 of 20 | 28, 19 | 28, 20 | handler: `signoff --only mutants` after commit `45882cc`; top: before it |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | `signoff --only coverage` (handler run 21) |
| Scan shift through every chain | every bit | 2 chains of 3,378 flops, 0 mismatches | 20 chains (16 of 3,378 flops through the handlers, 3 of 4,680, 1 of 1,720), 0 mismatches | `make handler-scan-shift` (run 21), `make top-scan-shift` (top run 34 with handler run 21) |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | 168 router markers (run 27); DRC and LVS not run | handler run 21; top run 27 |

Closed:

- Interface specification, plan, integration notes and review table in `doc/`.
- RTL of both levels, the reference model and the twelve-run testbench, which passes on both levels' sign-off `bench` check (`make bench`).
- The handler partition from synthesis to GDS with its LEF and per-corner Liberty views, signed off (SIGNOFF PASS, 27 checks passed, 7 not applicable).
- The top level's floorplan, placement, clock tree and scan chains: L-shaped outline with a 23.5% notch, eight handlers, strips and hub as planned, chains 16 to 19 stitched after the tree, a buffer at every port that switches, and setup and hold met on estimates after the tree.
- The project's own checks, each seen to fail on a bad input: four-state reset simulation (`make reset-x`), floorplan checks of both levels (`make handler-check top-check`), placed-design check, scan shift simulation and SLVT share of the routed handler (`make handler-own-checks`), scan shift simulation of the routed top through all 20 chains (`make top-scan-shift`, damaged chains in `make top-scan-shift-fault`), flat timing across the hierarchy (`make flat-timing`, bad inputs in `make flat-timing-bad`) and the summed IR drop of both levels (`make ir-sum`, `make ir-sum-bad`). The placed handler's netlist is proved equal to the RTL in CI.

Open:

- The top level does not route clean. Over a handler M7 is the top's only signal layer, so a wire that climbs over H0 cannot jog, and pairs of climbs that were first given one track short along H0's whole height: a few pairs in run 27 (168 markers in all), some fifty-five in runs 28 to 30. Three cures were tried and dropped (`runs/dtu_top_route.rst`, Runs 27 to 31). Global routing after the tree overflows by 2,517 tracks. Every check that needs a clean layout stands in `signoff/pending`.
- No routed top has reached sign-off since run 26, whose sign-off timing missed setup on the far handlers' scan inputs (-102.0 ps), the reset's way to `ck_credit` (-47.8 ps) and a crossing read in the shift mode (-28.3 ps), and hold on the fill inputs (-129.8 ps). The constraints and the layout have answered the first two and the hold misses since, but that is shown only on estimates.
- Flat timing and the summed IR drop run only on a routed top with sign-off's parasitics and IR maps, which do not exist yet. Flat timing on run 26's netlist and sign-off's parasitics missed setup by 75.6 ps and hold by 190.6 ps at SS, on the same paths as the top's own sign-off.
- The top's crossings check passes on its synthesized netlist (`runs/dtu_top_crossings.rst`); it has not run on a routed top.
- The walk step's two forms are proved equal at the walk unit's ports (k-induction on z3 under the handler's three rules, with the equivalence checker proving the netlist against its RTL). Since the handler refuses entries whose index is not below its count, the equivalence checker finds no difference at the handler's ports either, but it gives no proof there (no answer within its budget).
- The handler's sign-off DRC ran on 39 of its 192 windows, as sign-off draws them.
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
| `make top-scan-shift` | scan shift simulation of the routed top with its eight handlers, and `make top-scan-shift-fault` on damaged chains |
| `make flat-timing`, `make ir-sum` | flat timing of the top with its eight handlers in every mode and corner, and the two levels' IR drop added per rail, after both sign-off runs |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (not yet run end to end) |

`build/` holds every result and is never committed.
