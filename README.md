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
gave SIGNOFF PASS on its layout of run 18 (`runs/dtu_handler_signoff.rst`).
The top level `dtu_top` is placed and has a first routed database that is
not clean, so the design as a whole is not signed off. Figures come from the runs named: the handler's
layout on commit `9324e3a` and its sign-off on the following commit that
lists the unread fill bits, the top's placement on commit `fa86946` and its clock tree and routing on
commit `ab9058b`, the RTL of commit
`dd36da1` and the testbench of commit `c3c9d16`.

| Target | Limit | Handler | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +145.7 ps | -66.7 ps (+44.9 ps placed) | handler: sign-off of run 18; top: sign-off timing of run 24, placement run 14 |
| Hold at FF | slack >= 0 | +8.1 ps | -7.3 ps | sign-off of handler run 18; top: sign-off timing of run 24 |
| Scan shift at 10 ns | slack >= 0 | +4.51 ns setup | -37.5 ps setup | sign-off of handler run 18; top: run 24 |
| Walk step slack after placement | >= 100 ps | +195.8 ps | | handler run 18 |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | | `test=workload` on RTL |
| First write after last beat | <= 15 + n cycles | 11 + n worst | | `test=ckpt_skip` on RTL |
| Static IR drop | 1% handler, 2% top | 0.30% | not run | sign-off of handler run 18 |
| SLVT share | <= 35% | 1.46% routed | 0.4% synthesized | `make handler-vt-share`; top: `runs/cells.rst` |
| Cells | 24,000 / 17,000 / 209,000 | 20,318 | 39,278 | total 201,814, `runs/cells.rst` |
| Mutants caught | 26 of 30, 14 of 20 | 28, 18 | 28, 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | `signoff --only coverage` |
| Scan shift through every chain | every bit | 2 chains of 3,378 flops, 0 mismatches | not run | `make handler-scan-shift` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | 16,281 router markers; DRC and LVS not run | handler run 18; top run 24 |

Closed:

- Interface specification, plan, integration notes and review table in `doc/`.
- RTL of both levels, the reference model and the twelve-run testbench, which passes on both levels' sign-off `bench` check (`make bench`).
- The handler partition from synthesis to GDS with its LEF and per-corner Liberty views, signed off (SIGNOFF PASS, 28 checks passed, 6 not applicable).
- The top level's floorplan, placement, clock tree and scan chains: L-shaped outline with a 23.5% notch, eight handlers, strips and hub as planned, chains 16 to 19 stitched after the tree.
- The project's own checks, each seen to fail on a bad input: four-state reset simulation (`make reset-x`), floorplan checks of both levels (`make handler-check top-check`), placed-design check, scan shift simulation and SLVT share of the routed handler (`make handler-own-checks`). The placed handler's netlist is proved equal to the RTL in CI.

Open:

- The top level: global routing still overflows by 8,875 tracks after the tree (run 25), mostly in the north strip west of the first merge stage and at the inside corner, so the routed top of run 24 has 16,281 router markers, and its GDS is not clean; see `runs/dtu_top_route.rst`. Its sign-off timing on that layout misses setup on the far handlers' scan inputs (-66.7 ps) and hold on `pl_valid` (-7.3 ps), and 678 pins miss the slew limit. Every check that needs a clean layout stands in `signoff/pending`.
- The top's crossings check fails on `rst_n`: synthesis builds the test-mode bypass of the core reset synchronizer with a redundant term that wires `rst_n` past it (`runs/dtu_top_crossings.rst`).
- Flat timing across the hierarchy and the summed IR drop of both levels are not run, since the top has no routed layout.
- The walk step's two forms are proved equal at the walk unit's ports (k-induction on z3 under the handler's three rules, with the equivalence checker proving the netlist against its RTL), not at the handler's ports: with the checkpoint data free at the SRAM pins, an entry whose index is not below its count makes the two forms write differently. The specification forbids such entries.
- Hold at the handler's input ports has 8 ps of margin at sign-off.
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
