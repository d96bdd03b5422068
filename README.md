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

The picture is the routed top level of run 76 (Slot count, host credits
and views on sign-off's extraction, in `runs/`).

## Release 1.2

Release 1.2 mends two faults of the RTL and one of the flow, lays the top
out again and signs off both revisions of both levels. The handler's RTL
and netlist are those of release 1.1, and so are its base and metal-only
ECO layouts (runs 66 and 67, built again with the same figures).

What changed since release 1.1 (Slot count, host credits and views on
sign-off's extraction, in `runs/`):

- The top passes `NUM_SLOTS` to its eight handlers, so a top with fewer slots stores and reads 256 / `NUM_SLOTS` entries a slot, rounded down to a power of two (Checkpoint fill link, in the interface specification). The built configuration, eight slots, is unchanged, and synthesis of the top drops the parameter of the black-box handlers, which are built at that default.
- The host credit counter holds at 4,095 instead of wrapping, and a credit returned while it is full is dropped (Host scatter writes).
- The testbench has a host that returns a depth of 4,096 (`test=host_depth`, at the end of `test=credits_fills`) and a run on tops with two and four slots (`test=slot_entries`, `make bench-slots`). Both fail on release 1.1's RTL.
- The Liberty views of both levels and revisions are timed on the extraction in sign-off's setting, which the hand-off delivers as each level's SPEF.
- The handler's sign-off puts the top's synthesized netlist around the handler, because the sign-off command does not take the top's parameter override on a hardened block.
- The top was laid out again (run 76): the crossings over H0 of each direction take its lanes in the order of where they would climb.
- The interface specification and the integration notes state the rules that were missing at the ports and registers, and five sentences were corrected.

No ECO script or patch became unneeded: the top was laid out anew from the
mended RTL, and the ECO revision is release 1.1's metal-only ECO, made
again on the same base handler.

| Level | Revision | Layout | Record run | Release bars |
|---|---|---|---|---|
| `dtu_handler` | base | run 66 | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed |
| `dtu_top` | base | run 76 | SIGNOFF PASS, 29 passed | not run |
| `dtu_handler` | ECO | run 67, metal-only ECO on run 66 | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `dtu_top` | ECO | run 76 with the ECO handlers | SIGNOFF PASS, 29 passed | not run |

| Target | Limit | Handler, base | Handler, ECO | Top, base | Top, ECO |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +51.7 ps | +35.7 ps | +4.1 ps | +3.3 ps |
| Hold at FF | slack >= 0 | +18.5 ps | +18.5 ps | +11.2 ps | +11.2 ps |
| Scan shift at 10 ns, setup at SS | slack >= 0 | +4.43 ns | +4.43 ns | +12.1 ps | +12.1 ps |
| Port skew | <= 62.5 ps | 24.6 ps | 24.9 ps | 19.1 ps | 19.1 ps |
| Clock slew at typical | <= 60 ps | 32.2 ps | 32.2 ps | 29.7 ps | 29.7 ps |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | 51.20 GB/s | 51.20 GB/s | 51.20 GB/s |
| Spare cells | about 2% | 399 (1.95%) in 19 clusters | 206 used, 193 left | 820 (2.08%) in 41 clusters | the same, unused |
| Cells added, removed, resized, moved by the ECO | 0 each | | 0, 0, 0, 0 | | 0 (top frozen) |
| Mask layers that differ from the base | metal and via only | | M2 to M6, V1 to V5 (`make masks-handler`) | | M2 to M6, V1 to V5 (`make masks-top`) |
| Static IR drop | 1% handler, 2% top | 0.30% | 0.30% | 1.95% | 1.96% |
| IR drop of top and handler added | <= 3% per rail | | | VDD 2.25%, VSS 2.19% (`make ir-sum`) | VDD 2.25%, VSS 2.19% (`make eco-ir-sum`) |
| Flat timing, both modes, three corners | met | | | setup +6.36 ps, hold +8.90 ps (`make flat-timing`) | setup +6.36 ps, hold +10.28 ps (`make eco-flat-timing`) |
| Flat hold from the port inputs at FF | >= 5 ps | | | +8.90 ps (`pl_hdr[67]`) | +10.28 ps (`pl_hdr[67]`) |
| SLVT share of the routed cells | <= 35% | 1.48% | 1.48% | 3.59% | 3.59% |
| Synthesized cells | 20,460 / 39,332 / 203,012 planned at freeze | 20,456 | 20,390 | 39,353 (total 202,963) | 39,353 (total 202,435) |
| Placed cells | | 28,307 | 28,307 | 90,482 | 90,482 |
| Die | 17,800 / 298,600 um2 | 155.0 x 114.7 um, 17,775 um2 | the same | L in a 650.1 x 459.3 um box, 298,574 um2 | the same |
| Power on the workload | | 22.1 mW | 22.1 mW | 208.6 mW | 208.7 mW |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | 27, 19 | 27, 19 |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Scan shift through every chain | every bit | 3,388 and 3,387 flops, spares on them | the same chains | 20 chains, 94,880 bits | 20 chains, 94,880 bits |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | the same | the same |

The figures come from the four sign-off records in `runs/signoff.csv` as
commit `999de3d` holds them and from the reports of those runs. The
handler's two runs repeat their release 1.1 records to the last digit; the
top's two were recorded on run 76. The flat timing, summed IR drop, scan
shift, SLVT and mask rows were run on those layouts with the project's own
checks (`make flat-timing ir-sum top-scan-shift top-vt-share masks`, `make
handler-own-checks` and `make eco-own-checks`), and the forecast lay within
10 ps of sign-off on the 200 worst ends of every session at both levels
(`make correlation`). The handler's record run was repeated with the
release bars (`--release`) and passed 29 checks, its record check among
them, and so was the ECO handler's, which passed 30.

Closed in release 1.2:

- The top passes `NUM_SLOTS` to its handlers, and the host credit counter holds at 4,095, each with a testbench run that fails before the mend.
- The views of both levels and revisions on sign-off's extraction, and the top's sign-off on handler views made that way.
- The top laid out again with the new host port and signed off in both revisions.
- The rules that the interface specification and the integration notes lacked at the ports and registers.
- `make signoff` from a clean clone of commit `dae162a`, with an empty build folder: exit 0 after 3 h 23 min, all four sign-off runs SIGNOFF PASS with their record checks equal to `runs/signoff.csv`, and the project's own checks with their bad inputs (Release run, in `runs/`). The project's equivalence check of the metal-only ECO handler takes the base synthesis's stages as hints beside the ECO's, and proves it (`make eco-handler-equiv`).

Open in release 1.2:

- Release 1.2 has no release commit: `make signoff RELEASE=1` was not run from a clean clone, and the two tops ran without the release bars.
- The top's setup margin at sign-off is +4.1 ps. Its round of pulled gates gained 5.4 ps on the forecast but left two pins over their limits, and was taken back.
- Two climbs over H0 on neighbouring tracks can change sides, since a climb's pins stand up to a site off its track and M7 cannot jog over H0. Detailed routing of run 75 stalled on such pairs, and run 68 with spare flops stalled on the same kind of pairs, which were not checked pin by pin. No lane rule keeps them apart yet: one that kept lanes of the other direction off the neighbouring tracks found no free track near x = 38.3 um and was dropped. The top's spare clusters still hold no flop, and a later change at the top that needs a register cannot be made in metal alone.
- The top's ECO stage still starts with the router's repair on its own extraction, with its margins (25 ps of setup, 30 ps of hold), because the rounds on the forecast alone lost their first round on a fresh route (run 70).
- A top with fewer than eight slots is simulated in RTL only (`make bench-slots`). The hardened handler exists at eight slots, and the handler's sign-off sees the top as its synthesized netlist at that default.
- The message byte counters wrap at 2^32 (Completions, in the interface specification), so a message that runs more than 2^32 bytes past its `MSG_BYTES` can complete again.
- The budget of 3,600 s for the project's trial of a damaged top netlist (`make top-equiv-bad`) was not tried under every load. In the clean clone of `dae162a` the trial found the difference after 633 s, beside the handler's sign-off run.

## Release 1.1

Release 1.1 put spare cells into the base layout of both levels (Spare
cells, in the specification): 399 in 19 clusters in the handler, with scan
flops on the chains, and 820 in 41 clusters at the top, without flops. It
made the zero-length skip again as a metal-only ECO on the signed-off spare
handler (`make eco-handler`): every base cell keeps its master, place and
orientation, fill included, and only M2 to M6 and V1 to V5 differ from the
base (`make masks`). The all-layer ECO stage of release 1.0 stays as the
fallback (`ECO_METHOD=all-layer`). The top's ECO stage repairs on the
forecast's parasitics after the router's own repair, with a round of pulled
gates, and its port budgets count from the flat mean clock arrival.

| Level | Revision | Layout | Record run | Release bars |
|---|---|---|---|---|
| `dtu_handler` | base | run 66 | 28 checks passed | 29 passed, also in a clean clone |
| `dtu_top` | base | run 73 | 29 passed | 30 passed |
| `dtu_handler` | ECO | run 67, metal-only ECO on run 66 | 29 passed | 30 passed |
| `dtu_top` | ECO | run 73 with the ECO handlers | 29 passed | 30 passed |

Its top signed off at +14.5 ps of setup and +10.3 ps of hold (208.6 mW),
with flat hold from the port inputs at +8.88 ps (base) and +9.04 ps (ECO)
at FF (Top level with spare cells, in `runs/`). The one run of `make
signoff RELEASE=1` from a clean clone of commit `34b2fb5` stopped on the
project's own trial of a damaged top netlist (Release run, in `runs/`), so
release 1.1 has no release commit.

## Release 1.0

Release 1.0 delivers two revisions of the block. The base revision serves
the host interface's current stepping, which accepts a zero-byte write for
each zero-length block of a datatype. The ECO revision serves the next
stepping, which rejects zero-byte writes: its walk passes a zero-length
block in the same cycle as the block before it, so that no host write has
every byte enable low. It is a change to the base's signed-off routed
handler (101 cells changed), and the top's routed layout is reused as it
stands with the ECO handler inside. The integration notes say which views
belong to which revision.

All four sign-off runs give SIGNOFF PASS. The base's runs were repeated
with the release bars on their own, and the release run below applies them
to all four:

| Level | Revision | Layout | Record run | Release run |
|---|---|---|---|---|
| `dtu_handler` | base | run 21 | 28 checks passed | 28 passed |
| `dtu_top` | base | run 60 | 29 passed | 29 passed |
| `dtu_handler` | ECO | run 61, the ECO on run 21 | 29 passed | 30 passed |
| `dtu_top` | ECO | run 60 with the ECO handlers | 29 passed | 30 passed |

Release 1.0 is commit `8705946`, and it is built from a clean clone of that
commit with `make signoff RELEASE=1`. From such a clone, `make signoff
RELEASE=1` built both revisions of both levels and ran the four sign-off
configurations with the release bars (in the clone, where no locked folder
lies beside the checkout, the lock check is not applicable), the project's
own checks and the hand-off views. The release column gives that run's
counts. In the checkout, beside the locked limits, the base's release runs
had passed 29 and 30 checks, the lock check among them. The clean clone's
verdicts and figures are in Release run, in `runs/`.

| Target | Limit | Handler, base | Handler, ECO | Top, base | Top, ECO |
|---|---|---|---|---|---|
| Setup at SS, 1.25 ns, OCV | slack >= 0 | +46.4 ps | +46.4 ps | +15.2 ps | +15.3 ps |
| Hold at FF | slack >= 0 | +11.3 ps | +10.9 ps | +6.1 ps | +6.1 ps |
| Scan shift at 10 ns, setup at SS | slack >= 0 | +4.49 ns | +4.49 ns | +16.2 ps | +16.2 ps |
| Port skew | <= 62.5 ps | 25.0 ps | 24.3 ps | 35.9 ps | 35.9 ps |
| Clock slew at typical | <= 60 ps | 33.3 ps | 33.3 ps | 36.3 ps | 36.3 ps |
| Walk step slack after placement | >= 100 ps | +205.0 ps (`make walk-forms`) | | | |
| Walk step slack at sign-off | | +170.3 ps | +153.9 ps | | |
| Host write throughput | >= 51.2 GB/s | 51.20 GB/s | 51.20 GB/s | 51.20 GB/s | 51.20 GB/s |
| First write after last beat | <= 15 + n cycles | 11 + n worst | 11 + n worst | | |
| Zero-byte host writes | none in the ECO revision | one for each zero-length block | none (the bench fails on any) | as the handler | as the handler |
| Cells changed by the ECO | <= 300 per handler | | 101 (99 added, 2 removed) | | 0 |
| Static IR drop | 1% handler, 2% top | 0.30% | 0.30% | 1.95% | 1.95% |
| IR drop of top and handler added | <= 3% per rail | | | VDD 2.24%, VSS 2.18% | VDD 2.24%, VSS 2.18% (`make eco-ir-sum`) |
| Flat timing, both modes, three corners | met | | | setup +6.0 ps, hold +0.5 ps | setup +8.0 ps, hold +0.03 ps (`make eco-flat-timing`) |
| SLVT share of the routed cells | <= 35% | 0.91% | 0.92% | 4.28% | 4.28% |
| Synthesized cells | 20,460 / 39,332 / 203,012 planned at freeze | 20,460 | 20,394 | 39,332 (total 203,012) | 39,332 (total 202,484) |
| Placed cells (taps and fill left out) | | 28,997 | 29,094 | 85,493 | 85,493 |
| Die | 17,800 / 298,600 um2 | 155.0 x 114.7 um, 17,775 um2 | the same | L in a 650.1 x 459.3 um box, 298,574 um2 | the same |
| Power on the workload | | 22.1 mW | 22.1 mW | 207.8 mW | 207.8 mW |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | 27, 19 | 27, 19 |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Scan shift through every chain | every bit | 2 chains of 3,378 flops | chains of 3,379 and 3,378 | 20 chains, 94,880 bits | 20 chains, 94,880 bits |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | the same | the same |

The base figures come from the sign-off records of commit `caed8e4` (runs 21
and 60) and the ECO figures from the records of commit `e8e2333` (ECO
sign-off, in `runs/`), except where a row names another source. The flat
timing, summed IR drop, scan shift and SLVT rows were run on those layouts
(`make flat-timing ir-sum`, `make eco-own-checks` and the handler's and
top's own checks), and the walk rows come from Bouar-DTU walk
restructuring. Bench figures come from the testbench through the sign-off
command's `bench` check, on each revision's RTL.

Closed:

- Interface specification, plan, integration notes, walk restructuring note and review table in `doc/`. The plan's outline and sizing table give the design at RTL freeze (commit `70eec4d`); the ECO is a change to that freeze.
- RTL of both levels, the reference model and the twelve-run testbench, which passes on every sign-off run's `bench` check (`make bench`).
- Both levels of the base revision from synthesis to GDS with their LEF and per-corner Liberty views, each corner written in a session of its own, signed off, also with the release bars. The top: an L-shaped outline with a 23.5% notch, eight handlers, strips and hub as planned, chains 16 to 19 stitched after the tree, kept buffers on the long buses, no global routing overflow after the tree, and a timing ECO on the routed top (Top-level closure, in `runs/`).
- The ECO revision, as patches in `eco/` that make applies to a copy of the tree (`make eco-tree`). The walk of both forms passes a zero-length block in the same cycle with one new register. The model predicts no zero-byte write and the bench fails on any; its twelve runs pass on the ECO revision (`make eco-bench`), and the ECO bench fails on the base revision for its zero-byte writes alone (`make eco-bench-base`). The walk proof holds for the ECO revision on z3 (`make eco-walk-proof`).
- The ECO on the frozen routed handler (`make eco-handler`): 101 cells changed against a limit of 300 (`flow/checks/eco_count.py`, which fails on a bad input, `make eco-count-bad`), the new register on an existing leaf of the tree next to its neighbours and ahead of its neighbour in chain 0, no clock buffer and no change to the tree, pins or outline (sign-off's `frozen` check). The routed ECO netlist is proved equal to the patched RTL by sign-off and by `make eco-handler-equiv`, and sign-off's planted fault shows that an RTL without the new register's input cone differs from it.
- The ECO top is the base top's routed database as it stands, with the ECO handler's views and GDS; sign-off's `frozen` check compares it with the base's netlist.
- Hand-off views of each level and revision: GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at each corner and a standalone SDC for each mode, with checksums (`make handoff`, Hand-off views in the integration notes).
- The flow's forecast of sign-off timing from a routed layout, within 10 ps of sign-off's worst ends at both levels (`make correlation`, which fails on the router's own extraction, `make correlation-bad`).
- The walk step's two forms are proved equal at the handler's ports (`make walk-proof`, in CI) by k-induction on z3, with bounded runs on ABC that z3 replays, and both forms were synthesized and placed in one floorplan and timed (`make walk-forms`).
- The project's own checks, each seen to fail on a bad input: four-state reset simulation, floorplan and placed-design checks, scan shift simulation and SLVT share of both levels and revisions, flat timing across the hierarchy, the summed IR drop, the ECO's cell count, the standalone SDC read back alone, and the top's netlist against the RTL.

Open:

- The project's own equivalence step has no bad input that fails for the ECO: on each of three damaged ECO netlists the checker gives no answer (exit 2), because the damage shows at the ports only in a walk over a zero tail (`make eco-handler-equiv-bad`, a listed miss). Sign-off's planted fault stands in for that trial.
- Release 1.0's top was repaired against the router's own extraction, whose margins did not bound its error on every end (up to 47.7 ps of setup on run 60's column branches to H6). The ECO stage now repairs on the forecast's parasitics (Top-level timing, in `runs/`).
- The forecast reads a few ends up to 26.8 ps (handler) and 12.5 ps (top) worse than sign-off, with sign-off's own SPEF too; the two timers' difference was not traced.
- In release 1.0 flat timing holds only 0.5 ps of hold at the fast corner in the base revision and 0.03 ps in the ECO revision, on the same top-level path (`pl_hdr[47]` to the ingress), less than the top alone reads. With the ECO handlers the mean clock arrival that the port budgets count from is 0.5 ps earlier (input delay 431.31 ps against 431.81 ps), and the top is frozen in the ECO revision, so the path was not repaired. The top's flow now adds budgets counted from the flat mean arrival beside sign-off's, and flat timing asks 5 ps of hold on every port path. On the release route with today's handler the ECO stage brought the inputs to +10.7 ps flat at FF (run 65). Release 1.1's top, laid out from the tree on with these budgets, holds +8.88 ps (base) and +9.04 ps (ECO) there.
- Sign-off's comparison of the top's synthesized netlist with its RTL rests on random simulation for 6 of 54,435 compare points (`u_host_port.write_bytes`). The project's check proves those points (`make top-equiv`), but sign-off's note stands.
- The mutants that survive sign-off's draw (three notes in the handler's runs, four in the top's) stay in both revisions, with the reason the testbench's notes give.
- Sign-off's DRC ran on a sample of windows, as it draws them. Markers in the rules that stock blocks break too are not judged.
- The handler's global routing overflows by 9 tracks; its detailed routing is clean.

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
| `make ci` | the test command: function checks of both levels with coverage, the walk proof at the handler's ports, equivalence of the synthesized top with the RTL, the handler through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, floorplan checks, the ECO revision's bench and walk proof, and the testbench on tops with two and four slots |
| `make synth-handler synth-top` | synthesis of each level, cell counts in the log |
| `make handler-place`, `handler-cts`, `handler-route`, `handler-final`, `handler-abstract` | the handler's layout stages and its views for the top |
| `make top-floorplan top-place top-cts top-route top-final` | the top level's layout stages; the final stage runs the timing ECO on the routed top ahead of the fillers |
| `make top-abstract` | the top's LEF and Liberty views, one corner a session |
| `make bench` | the testbench through the sign-off command on the RTL |
| `make bench-slots` | the testbench's `test=slot_entries` on tops with two and four slots (`tb/run_slots.sh`) |
| `make walk-equiv` | the walk step's serial form against its restructured form at the walk unit, and a try at the handler's ports with the equivalence checker, which gives no answer |
| `make walk-proof` | the walk step's two forms at the handler's ports, with the open prover, a cover run and a mutant |
| `make walk-forms` | the walk step's two forms synthesized and placed in the routed handler's outline, macro and pin places, and their walk registers' slack after placement at the slow corner beside the base's placed handler, in `build/walk_forms/summary.txt` (`-j2` with `PNR_THREADS=4` runs the forms side by side) |
| `make handler-own-checks` | scan shift simulation and SLVT share of the routed handler, with their bad inputs |
| `make top-scan-shift` | scan shift simulation of the routed top with its eight handlers, and `make top-scan-shift-fault` on damaged chains |
| `make flat-timing`, `make ir-sum` | flat timing of the top with its eight handlers in every mode and corner, and the two levels' IR drop added per rail, after both sign-off runs |
| `make handler-routed-timing top-routed-timing`, `make correlation` | the forecast of sign-off's timing from the routed layouts, and its comparison with both sign-off runs |
| `make eco-tree`, `make eco-bench`, `make eco-walk-proof` | the ECO revision's tree, bench and walk proof |
| `make eco-handler`, `make eco-handler-equiv`, `make eco-count-bad` | the metal-only ECO on the routed handler's spares with its count of changed cells (`ECO_METHOD=all-layer` for the stage that places new cells), the routed ECO netlist against the patched RTL, and the count on a bad input |
| `make masks`, `make masks-bad` | the two revisions' GDS compared layer by layer, which passes only if metal and via layers alone differ, and the comparison on a moved and a resized cell, which must fail |
| `make handler-spares top-spares` | each level's spare inventory and picture in `runs/` |
| `make eco-handler-abstract`, `make eco-top-abstract` | the ECO handler's final report, GDS and views, and the base's routed top with the ECO handler's GDS, with its views |
| `make signoff-handler-eco signoff-top-eco`, `make eco-own-checks` | the ECO revision's two sign-off runs, from the ECO tree, and its scan shift, SLVT share, flat timing and summed IR drop |
| `make walk-timing-routed` | the walk's registers after routing and on sign-off's extraction, base and ECO |
| `make walk-forms-bad`, `make handoff-sdc-bad`, `make eco-abstract-bad` | the bad inputs of the floorplan comparison of `make walk-forms`, of the standalone SDC's read-back and of the ECO abstract's comparison with the base's, each of which must fail |
| `make handoff` | the hand-off views of both levels and revisions in `build/handoff/` |
| `make signoff` | both revisions of both levels from a clean checkout: layouts, the ECO stage, the four sign-off runs, the project's own checks and the hand-off views, two jobs at a time; `RELEASE=1` applies the release bars, and `SIGNOFF_JOBS` sets the sign-off command's cores |

A layout takes minutes (the top about sixteen on eight threads, ten of them
in the ECO stage); the top's sign-off run takes well over an hour, most of it in DRC and
the clock check. `PNR_THREADS` sets the router's threads (8 by default), and runs
repeat exactly at a fixed count.

`build/` holds every result and is never committed.
