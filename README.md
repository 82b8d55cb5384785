# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Routed top by unit](runs/prs_cluster-units.png)

The routed top (run top-route-4, run 10, rebuilt by `make signoff` from a clean checkout of `faaec7a`): six partitions in three rows of two with 12 um channels, the vector merge in the east strip, the configuration unit in the north strip, and the passing pipe's two stages along the south and north edges. The full layouts are in `runs/prs_cluster-final.png` and `runs/prs_partition-final.png` (the partition's two context-window regions show as the two boxes on its west side).

**Status: release 1.0, commit `faaec7a`, release run make-signoff-3.** `make signoff` from a clean checkout of `faaec7a` with an empty build folder gives SIGNOFF PASS at both levels and passes every project check (`runs/make-signoff-3.rst`), and `signoff run --release` gives SIGNOFF PASS at both levels on that build (partition 29 checks, top 30 checks). `signoff/pending` is empty. The RTL was frozen at `57015a2`; the only change since is the vector merge's clock gates, one per data slice (`9815034`).

## Targets and results

Every figure comes from the release run make-signoff-3 (commit `faaec7a`; partition layout of run hot-spots-4, top layout of run top-route-4, run 10), from the step or report named in the last column. Power, drop and hot spots rest on the SRAMs' typical-only views and stated currents, and paths through the SRAMs on their typical-only timing, so those figures are estimates.

| target | specification | result | step of make-signoff-3 |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 29 checks; `--release` PASS | `signoff_partition`, release run |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks; `--release` PASS | `signoff_cluster`, release run |
| setup at SS, partition | 0 ps or more | +1.9 ps | `signoff_partition` |
| hold at FF, partition | 0 ps or more | +9.7 ps | `signoff_partition` |
| setup at SS, top (partitions by their views) | 0 ps or more | +9.2 ps | `signoff_cluster` |
| hold at FF, top | 0 ps or more | +6.7 ps | `signoff_cluster` |
| slew | 0.32 ns | met at every pin of both levels | `signoff_partition`, `signoff_cluster` |
| flat timing, both levels | met at SS and FF in both modes | met in both modes at SS and FF | `flat_timing` |
| core clock skew, flat | 100 ps | 64.7 ps at SS, 57.2 ps at FF | `flat_skew` |
| top's mean clock arrival, flat | within 5 ps of the flat mean (the plan's) | -4.4 ps at SS, -2.5 ps at FF | `flat_skew` |
| static IR drop, flat | 3% per rail at 1.25 times the virus power | 2.13% VDD, 2.17% VSS (estimate) | `flat_ir` |
| hot spots | no 20 x 20 um bin over twice the mean | no bin over, worst 1.90 in a partition (estimate) | `hot_spots` |
| static drop, top alone | 2.1% (the limit's share) | 1.68% VDD, 1.80% VSS (estimate) | `signoff_cluster` |
| static drop, partition alone | 0.3% (the limit's share) | 0.15% VDD, 0.24% VSS (estimate) | `signoff_partition` |
| power at the virus workload | (reported) | partition 37.13 mW, cluster 252.17 mW (estimate) | `signoff_partition`, `signoff_cluster` |
| port throughput | 200 Mpps | 200.0 Mpps | bench `+test=throughput` in both sign-off runs |
| cluster throughput | 893 Mpps | 1000.0 Mpps | bench `+test=throughput` |
| mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | both sign-off runs |
| coverage | 90% of lines and branches | pass at both levels | both sign-off runs |
| partition cells | about 26,000 | 24,883 logic cells, 33,647 placed with tree and repair buffers | `signoff_partition` |
| top's own cells | about 13,000 | 15,455 logic cells at synthesis, 63,402 placed with repeaters, trees and repair buffers (9,378 um2) | `signoff_cluster` |
| partition outline | about 2:1, 48% utilization; die at most 20,400 um2 | 200.66 x 100.71 um (20,209 um2, 1.99:1), 48.0% final | `partition_targets` |
| top outline | about 1.2:1, channels at most 12 um; die at most 168,000 um2 | 449.33 x 370.17 um (166,330 um2, 1.21:1), channels at most 11.994 um | `cluster_targets` |
| SLVT share | at most 35% per level | partition 8.5%, top 12.7% | `partition_targets`, `cluster_targets` |
| scan chains | at most 400 flops, one domain | partition 24 chains of at most 284, top 20 of its own of at most 397; shift through every chain (24 of 24, 164 of 164) | `partition_scan_shift`, `cluster_scan_shift` |
| BIST on the final netlists | shown | partition: healthy and 11 faults; cluster through configuration packets: healthy and four faulty SRAMs | `bist_netlist`, `bist_cluster_netlist` |

## What is closed and what is open

Closed: the specification, plan and review table; the RTL at full size; the reference model, the bench and the project's own tests (four-state reset run, tables lost at a core reset, SRAM model test, BIST with faulty SRAMs on the RTL and the final netlists of both levels, scan shift through every chain at both levels, the virus workload on the RTL and both final netlists); coverage and mutants; both levels from RTL to GDS with hand-off views, signed off; flat timing, flat skew, flat drop and hot spots on the final layouts. The last closures are recorded in `runs/top-route-4.rst` (timing views that check hold at the scan inputs, a delay cell chosen per partition clock pin) and `runs/hot-spots-4.rst` (context-window regions of 1,260 um2 with their drivers, the top's bus repeaters spread).

Open, none of them a failing check:

- the top's global route ends three tracks over, which the detailed route closes with no marker (DR-2 in `doc/design_review.rst`);
- the worst hot-spot bin lies about 5% under its limit (DR-27), and the floorplan check does not hold the context-window regions (DR-32);
- the partition's setup margin at sign-off is 1.9 ps.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | plan, interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's SRAM simulation models |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `tests/` | the project's own test benches, their inputs and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, scan swap, stitch and reorder |
| `scripts/` | stage runner, checks, flat timing, skew, drop and hot spots, pictures, CI and sign-off runners |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool commands, synthesis script, router settings, tool versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`. OpenROAD and OpenSTA time, draw and solve the static drop, ngspice solves the drop by layer, KLayout merges the GDS, and Verilator runs the bench. `make` rebuilds every result from committed files into `build/`, which is a link to a folder outside the checkout.

## Tests and builds

CI runs `bash .ci/run`, which calls `make ci` (`scripts/ci.sh`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the project's own function tests and their bad inputs, the partition's flow through placement with equivalence of its placed netlist, the scan shift test, the floorplan and target checks, and `signoff run --early` at both levels. It prints one line per step and ends with `N passed, N failed`; on a clean clone of `b8ad604`, whose flow and checks are those of the release, it gave 22 passed, 0 failed in 909 s.

`make signoff` (`scripts/signoff.sh`) builds both levels to GDS with their hand-off views, runs the sign-off command at each level, and then the project's own checks on the final layouts: floorplan and targets, scan shift, BIST on the final netlists, the four-state run, flat timing and skew, the flat drop and its check against the top's sign-off model, hot spots, the IR maps and the virus workload. `make handoff LEVEL=prs_partition` (or `prs_cluster`) collects a level's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF by corner and SDC by mode in `build/handoff/`. `doc/integration.rst` is the chip team's guide to the hand-off.
