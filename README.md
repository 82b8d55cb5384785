# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Routed top by unit](runs/prs_cluster-units.png)

The routed top (run top-route-4, run 8): six partitions in three rows of two with 12 um channels, the vector merge in the east strip, the configuration unit in the north strip, and the passing pipe's two stages along the south and north edges. The full layout is in `runs/prs_cluster-final.png` and `runs/prs_partition-final.png`.

**Status: both levels pass the sign-off command; not release 1.0.** The partition gives SIGNOFF PASS in partition-route-2, and the top SIGNOFF PASS (30 checks) in top-route-4 run 8 (commit `e3f662d`, after its recorded cell area was renewed in `2a2cb89`). The project's own checks still miss on hot spots, on flat hold in shift mode at three scan inputs, and on the top's mean clock arrival at FF, each listed in `signoff/pending`, so no release run was made. The last clean `make signoff` (`runs/make-signoff-2.rst`) was of `ede13e1`, one layout change before run 8. The RTL was frozen at `57015a2`; the only change since is the vector merge's clock gates, one per data slice (`9815034`).

## Targets and results

The figures come from the runs named in the last column. The top's are those of top-route-4 run 8 (flow of commit `e3f662d`), signed off in the working build (`runs/top-route-4.rst`). `make signoff` from a clean checkout of `ede13e1` rebuilt run 7 to the same layout in 93 minutes (`runs/make-signoff-2.rst`).

| target | specification | result | commit, run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks | `8861e90`, partition-route-2 |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks (whole run `build/so_cluster_pass`, after the recorded cell area was renewed) | `2a2cb89`, top-route-4 run 8 |
| setup at SS, partition | 0 ps or more | +25.2 ps | `8861e90`, partition-route-2 |
| hold at FF, partition | 0 ps or more | +6.2 ps | `8861e90`, partition-route-2 |
| setup at SS, top (partitions by their views) | 0 ps or more | +2.2 ps (`u_partition4/vec_data[15]` into the merge) | `e3f662d`, top-route-4 run 8 |
| hold at FF, top | 0 ps or more | +7.0 ps | `e3f662d`, top-route-4 run 8 |
| slew, top | 0.32 ns | met at every pin | `e3f662d`, top-route-4 run 8 |
| flat timing, both levels | met at SS and FF in both modes | func met at SS (+9.5 ps) and FF; shift met at SS; shift FF hold -4.5 ps at 3 scan inputs into two partitions | `e3f662d`, `make flat-timing` |
| core clock skew, flat | 100 ps | 57.4 ps at SS, 42.0 ps at FF | `e3f662d`, `make flat-skew` |
| top's mean clock arrival, flat | within 5 ps of the flat mean (the plan's) | -3.9 ps at SS, -5.6 ps at FF | `e3f662d`, `make flat-skew` |
| static IR drop, flat | 3% per rail at 1.25 times the virus power | 2.11% VDD, 2.15% VSS (estimate) | `e3f662d`, `make flat-ir` |
| hot spots | no 20 x 20 um bin over twice the mean | 15 bins over, worst 2.54 (estimate) | `e3f662d`, `make hot-spots` |
| static drop, top alone | 2.1% (the limit's share) | 1.65% VDD, 1.77% VSS (estimate) | `e3f662d`, top-route-4 run 8 |
| static drop, partition alone | 0.3% (the limit's share) | 0.16% (estimate) | `8861e90`, partition-route-2 |
| port throughput | 200 Mpps | 200.0 Mpps | `e3f662d`, bench `+test=throughput` |
| cluster throughput | 893 Mpps | 1000.0 Mpps | `e3f662d`, bench `+test=throughput` |
| mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | `8861e90` and `e3f662d`, sign-off runs |
| coverage | 90% of lines and branches | pass at both levels | `8861e90` and `e3f662d`, sign-off runs |
| partition cells | about 26,000 | 24,883 logic cells, 32,010 placed with tree and repair buffers | `8861e90`, partition-route-2 |
| top's own cells | about 13,000 | 15,455 logic cells at synthesis, 60,907 placed with repeaters, trees and repair buffers (9,040 um2) | `e3f662d`, top-route-4 run 8 |
| partition outline | about 2:1, 48% utilization; die at most 20,400 um2 | 200.66 x 100.71 um (20,209 um2, 2.00:1), 44.8% placed, 47.2% final | `8861e90`, partition-route-2 |
| top outline | about 1.2:1, channels at most 12 um; die at most 168,000 um2 | 449.33 x 370.17 um (166,330 um2, 1.21:1), channels at most 11.99 um | `e3f662d`, top-route-4 run 8 |
| SLVT share | at most 35% per level | partition 7.8%, top 12.0% | `e3f662d`, `make check-targets` |
| scan chains | at most 400 flops, one domain | partition 24 chains of at most 284, top 20 of its own of at most 397; shift test through every chain (164 of 164 in the cluster) | `e3f662d`, `make scan-shift` |
| BIST on the final netlists | shown | partition: healthy and 11 faults (`8861e90`); cluster through configuration packets: healthy and four faulty SRAMs | `e3f662d`, `scripts/run_bist_fault.sh` |

Figures of power, drop and hot spots rest on the SRAMs' typical-only views and stated currents, and paths through the SRAMs on their typical-only timing, so they are estimates.

## What is closed and what is open

Closed: the specification, plan and review table; the RTL at full size; the reference model, the bench and the project's own tests (four-state reset run, tables lost at a core reset, SRAM model test, BIST with faulty SRAMs on the RTL and the final netlists of both levels, scan shift through every chain at both levels, the virus workload on the RTL and both final netlists); coverage and mutants; the partition from RTL to GDS and hand-off views, signed off; the top's vector port, slew, outline, drop (two M6 pairs on each partition row's middle, where the sign-off draws a partition's current) and setup (the core reset synchronizer midway between the header ready ports), `runs/top-route-4.rst`; flat timing of the functional mode at SS and FF.

Open, each with its figure in `signoff/pending`:

- hot spots: 15 bins over twice the mean, worst 2.54 in the top's vertical channel, where repair buffers stand, and 2.37 in a partition beside a context-window region. A fourth attempt on a trial copy of the partition left 4 bins over and was not adopted (`runs/hot-spots-1.rst` to `runs/hot-spots-3.rst`),
- flat hold in shift mode at FF, -4.5 ps at three scan inputs into partitions 4 and 5, which the partition's timing views, written in the functional mode, do not show to the top,
- the top's own registers clock 5.6 ps before the flat mean at FF (-3.9 ps at SS), against 5 ps: the top's tree speeds up more from SS to FF than the partitions',
- the top's global route ends five tracks over in run 8, which the detailed route closes with no marker (DR-2),
- `make signoff` from a clean checkout of the final commit: the last clean run was of `ede13e1`, the layout before the core reset synchronizer moved (`runs/make-signoff-2.rst`). The virus workload ran on run 7's netlists.

`make signoff` from a clean checkout of `ede13e1` took 93 minutes, reproduced run 7's layout to the same file, and ended with 16 steps passed and the three project checks above failed (`runs/make-signoff-2.rst`). No release run was made, since project checks stay open: this is not release 1.0.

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

CI runs `bash .ci/run`, which calls `make ci` (`scripts/ci.sh`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the project's own function tests and their bad inputs, the partition's flow through placement with equivalence of its placed netlist, the scan shift test, the floorplan and target checks, and `signoff run --early` at both levels. It prints one line per step and ends with `N passed, N failed`.

`make signoff` (`scripts/signoff.sh`) builds both levels to GDS with their hand-off views, runs the sign-off command at each level, and then the project's own checks on the final layouts: floorplan and targets, scan shift, BIST on the final netlists, the four-state run, flat timing and skew, the flat drop and its check against the top's sign-off model, hot spots, the IR maps and the virus workload. `make handoff LEVEL=prs_partition` (or `prs_cluster`) collects a level's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF by corner and SDC by mode in `build/handoff/`. `doc/integration.rst` is the chip team's guide to the hand-off.
