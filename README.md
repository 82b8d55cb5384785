# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Placed partition](runs/prs_partition-place.png)

The placed partition (run place-2): the datapath fills the west, the SRAM columns stand at the east end with the engine channel between the two transition SRAMs.

**Status: not signed off.** Both levels are placed on their designed floorplans. The partition's clock tree, routing and finish stages and the top's are written but have not completed a whole sign-off run, and the RTL is not frozen. Open items are in `signoff/pending` and listed below.

## Targets and results

| target | specification | result | commit, run |
|---|---|---|---|
| bench, both levels | all runs pass | 12 of 12 pass (lock, design, bench) | `3f51d0a`, CI |
| port throughput | 200 Mpps | 200.0 Mpps | `3f51d0a`, bench `+test=throughput` |
| cluster throughput | 893 Mpps | 1000.0 Mpps | `3f51d0a`, bench `+test=throughput` |
| mutants caught, partition | 85% of 30, 70% of 20 | passes | `3f51d0a`, CI |
| mutants caught, cluster | 85% of 30, 70% of 20 | 23 of 30 (77%), control passes | `3f51d0a`, CI (open) |
| partition cells | about 26,000 | 24,912 at synthesis, five lanes | `57015a2`, run lanes |
| top's own cells | about 13,000 | 15,369 at synthesis (widths set by the specification) | `6ef8e19`, run synth-1 |
| partition placed timing | WNS no worse than -50 ps at SS | +66 ps, ideal clocks | `57015a2`, run place-2 |
| partition utilization | 48% | 50.8% | `57015a2`, run place-2 |
| partition aspect | about 2:1 | 1.84:1 (180.4 x 98.0 um) | `57015a2`, run place-2 |
| top placed timing | WNS no worse than -50 ps at SS | -799 ps, all on reset distribution, before repair | `9ffc603`, run top-place-1 |
| top channels | at most 12 um | 11.98 um | `9ffc603`, run top-place-1 |
| SLVT share | at most 35% per level | partition 2.2%, top 0% | `a78f127`, target check |
| scan chains | at most 400 flops, one domain | partition 24 of 284 flops | `a78f127`, scan shift test |
| equivalence, placed partition | proved | proved | `3f51d0a`, CI |
| static IR drop | 3% per rail at 1.25 times virus power | not yet measured (estimate only, see runs) | open |
| sign-off | SIGNOFF PASS at both levels | not yet run whole | open |

Figures that rest on the SRAMs' typical-only timing and power views are estimates.

## What is closed and what is open

Closed: the interface specification, the plan and its review table, the whole RTL at full size, the reference model and the twelve-run bench, the project's own tests (four-state reset run, SRAM model test, BIST with faulty SRAMs, scan shift through every chain, target checks), constraints by mode at both levels, synthesis, and the flow through placement at both levels.

Open:

- the cluster's mutant check (23 of 30 caught),
- the top's reset distribution, which needs repair after the clock tree,
- clock tree, routing, GDS and hand-off views at both levels, and the whole sign-off runs,
- flat timing across the hierarchy, flat IR drop and the hot-spot map,
- RTL freeze and coverage in CI.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | plan, interface specification, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's SRAM simulation models |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `tests/` | the project's own test benches and their inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, scan swap and stitch |
| `scripts/` | stage runner, checks, pictures, CI runner |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records, layout pictures |
| `tools/` | tool commands, synthesis script, tool versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the bench. `make` rebuilds every result from committed files into `build/`, which is a link to a folder outside the checkout.

## Tests

CI runs `bash .ci/run`, which calls `make ci` (`scripts/ci.sh`): sign-off's lock, design, bench and mutant checks at both levels, the project's own tests, the partition's flow through placement with equivalence of its placed netlist, the scan shift test, the floorplan and target checks, and `signoff run --early` at both levels. It prints one line per step and ends with a line `N passed, N failed`. A clean-clone run took 19 minutes.

`make signoff` builds both levels to GDS and runs the sign-off command and the project's scripts.
