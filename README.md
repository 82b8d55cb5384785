# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Routed top by unit](runs/prs_cluster-units.png)

The routed top (run top-route-4, run 10, rebuilt by `make signoff` from a clean checkout of `faaec7a`, and kept by ECO 1): six partitions in three rows of two with 12 um channels, the vector merge in the east strip, the configuration unit in the north strip, and the passing pipe's two stages along the south and north edges. The full layouts are in `runs/prs_cluster-final.png` and `runs/prs_partition-final.png` (the partition's two context-window regions show as the two boxes on its west side), and the ECO's 57 cells in `runs/prs_partition-state_limit.png`.

**Status: release 1.1 (ECO 1, the programmable state limit) is released at commit `adc063b`, release run make-signoff-7: `prs_partition-state_limit` and `prs_cluster-state_limit` each give SIGNOFF PASS with 30 checks, and `signoff run --release` passes on both. Release 1.0 stays at commit `faaec7a`, release run make-signoff-3.** Release 1.1 adds the partition register `LIMIT` (0x04), which bounds the states a packet may use, as an ECO on the routed release 1.0 layouts (`runs/eco-1.rst`). `make signoff` from a clean checkout rebuilds release 1.0's layouts, makes the ECO and signs it off, and every project check passes on the ECO layouts (`runs/make-signoff-7.rst`). ECO 1 leaves the top's layout as released, so the top's ECO configuration freezes nothing: `make eco-top-unchanged`, a step of `make signoff`, holds the top's DEF, netlist and SPEF to the release files byte for byte and fails the run if they differ, and a copy with one cell moved one site fails it. Runs make-signoff-4 to make-signoff-6 built the same layout files and figures, with the top OPEN on a frozen table that its configuration then held and that the sign-off refuses to judge on a layout equal to its start. `make signoff RELEASE=1.0` signs off release 1.0's own layouts; it last ran as make-signoff-8 (commit `adc063b`: 22 of 22 steps, SIGNOFF PASS at both levels with make-signoff-3's figures, `runs/make-signoff-8.rst`).

**Release 1.2 (partition power recovery with spare cells) is in progress and not signed off; no release run has been made.** Its flow variant (`flow/power`, `build/power`, `make ... VARIANT=power`) and configurations (`signoff/prs_partition_power.toml`, `signoff/prs_cluster_power.toml`) are in place, and `make signoff RELEASE=1.2` runs its steps; the default `make signoff` stays release 1.1 until 1.2 passes. Release 1.1's partition cells draw 9.759 mW (`runs/power-breakdown-1.rst`). The variant's partition now routes with its 29 spare groups, and its layout I draws 8.959 mW, 8.2% under release 1.1, and passes the sign-off's timing and power checks, the spare check and the scan shift in a trial; the best layout, E, drew 8.880 mW, 9.0% under, but the top missed its timing with E's views (`runs/power-2.rst`). The goal of 10% (8.783 mW) is missed after three attempts and stands in `signoff/pending`. Open for 1.2: the top's timing with its spare groups (its flow misses setup by up to 23.7 ps on `hdr_valid` into the east column and on a partition's output, and each placement moves those paths by 10 ps or more), the hot-spot ratio of the fresh layouts (2.13 to 2.18 against 2), the top's own power, the release run with every own check, and `make signoff RELEASE=1.1` on the final commit. `make signoff RELEASE=1.0` and `RELEASE=1.1` hold their DEF, netlist and SPEF to the sha256 in `releases/` (`make release-files`), checked on make-signoff-7's and make-signoff-8's builds; no run from the current commit has been made yet.

## Targets and results

Release 1.0's figures come from make-signoff-3 (commit `faaec7a`), release 1.1's from make-signoff-7 (commit `adc063b`, with the release runs and DRC seeds on its build), each from the step or report named in the last column. Release 1.2's are from trial layouts of the power variant recorded in `runs/power-2.rst` (layout I from the commit that adds its paragraph), from `signoff run ... --only` and the project's own checks run one by one, not from a release run. Power, drop and hot spots rest on the SRAMs' typical-only views and stated currents, and paths through the SRAMs on their typical-only timing, so those figures are estimates.

| target | specification | release 1.0 | release 1.1 (ECO 1) | release 1.2 (in progress, trials) | step |
|---|---|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 29 checks; `--release` PASS | PASS, 30 checks; `--release` PASS (30 checks) | not signed off; trial of layout I, the flow's (`--only timing,power`): 9 checks pass, the power goal open | `signoff_partition`, release run |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks; `--release` PASS | PASS, 30 checks (frozen not applicable); `--release` PASS (30 checks) | not signed off; the top not yet laid out within timing | `signoff_cluster`, release run |
| ECO cells added, removed, moved | goals: at most 70 added, 0 moved | - | 57 added, 6 removed, 0 moved, 0 resized | - | `signoff_partition` (frozen) |
| ECO nets rerouted | goal: at most 250 | - | 209 | - | `signoff_partition` (frozen) |
| frozen items of the ECO | pins, pin order, outline, clock tree (partition); the top's layout as released | - | partition: all hold, new flops' clocks excepted; top: DEF, netlist and SPEF equal to the release files (own check; its configuration freezes nothing) | - | `signoff_partition`, `cluster_unchanged` |
| setup at SS, partition | 0 ps or more | +1.9 ps | +2.9 ps | +13.5 ps (layout I, trial) | `signoff_partition` |
| hold at FF, partition | 0 ps or more | +9.7 ps | +9.7 ps | +4.2 ps (layout I, trial) | `signoff_partition` |
| setup at SS, top (partitions by their views) | 0 ps or more | +9.2 ps | +9.2 ps | flow only, with layout I's views: -23.7 ps (`hdr3_valid`), open | `signoff_cluster` |
| hold at FF, top | 0 ps or more | +6.7 ps | +6.7 ps | flow only: +4.5 ps | `signoff_cluster` |
| slew | 0.32 ns | met at every pin of both levels | met at every pin of both levels | partition met at every pin (layout I, trial); top not run | `signoff_partition`, `signoff_cluster` |
| timing views by corner | each corner's own delays, written one corner a session | partition 1,932 arcs, top 6,276; fast over slow 0.49 to 0.59 (make-signoff-5's build) | the same figures on the ECO's views | not run | `partition_view_corners`, `cluster_view_corners` |
| flat timing, both levels | met at SS and FF in both modes | met | met in both modes at SS and FF | not run | `flat_timing` |
| core clock skew, flat | 100 ps | 64.7 ps at SS, 57.2 ps at FF | 64.7 ps at SS, 57.2 ps at FF | 62.7 ps at SS (a trial top with layout E's views) | `flat_skew` |
| top's mean clock arrival, flat | within 5 ps of the flat mean (the plan's) | -4.4 ps at SS, -2.5 ps at FF | -4.5 ps at SS, -2.5 ps at FF | -4.5 ps at SS (the same trial) | `flat_skew` |
| static IR drop, flat | 3% per rail at 1.25 times the virus power | 2.13% VDD, 2.17% VSS (estimate) | 2.13% VDD, 2.17% VSS (estimate) | not run | `flat_ir` |
| hot spots | no 20 x 20 um bin over twice the mean | no bin over, worst 1.90 (estimate) | no bin over, worst 1.90 in a partition (estimate) | worst 2.14 in a partition, 4 bins over (layout F with release 1.1's top; estimate), open | `hot_spots` |
| static drop, top alone | 2.1% (the limit's share) | 1.68% VDD, 1.80% VSS (estimate) | 1.68% VDD, 1.80% VSS (estimate) | not run | `signoff_cluster` |
| static drop, partition alone | 0.3% (the limit's share) | 0.15% VDD, 0.24% VSS (estimate) | 0.15% VDD, 0.25% VSS (estimate) | not run | `signoff_partition` |
| power at the virus workload | (reported) | partition 37.13 mW, cluster 252.17 mW (estimate) | partition 37.15 mW, cluster 252.26 mW (estimate) | partition 36.34 mW (layout I, estimate) | `signoff_partition`, `signoff_cluster` |
| standard-cell power, partition (power less the SRAMs') | at most 8.783 mW in release 1.2 (release 1.1 less 10%) | - | 9.759 mW (estimate) | 8.959 mW, 8.2% under (layout I, the flow's); best 8.880 mW, 9.0% under (layout E); goal open (estimate) | `partition_power_classes` |
| port throughput | 200 Mpps | 200.0 Mpps | 200.0 Mpps | release 1.1's function | bench `+test=throughput` |
| cluster throughput | 893 Mpps | 1000.0 Mpps | 1000.0 Mpps | release 1.1's function | bench `+test=throughput` |
| mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | pass at both levels | release 1.1's bench | both sign-off runs |
| coverage | 90% of lines and branches | pass at both levels | pass at both levels | release 1.1's bench | both sign-off runs |
| partition cells | about 26,000 | 24,883 logic cells, 33,647 placed | 24,925 logic cells, 33,698 placed | 24,954 logic cells at synthesis, 319 spares in 29 groups, 0.95% (layout I) | `signoff_partition` |
| top's own cells | about 13,000 | 15,455 logic cells at synthesis, 63,402 placed (9,378 um2) | unchanged | not laid out within timing yet | `signoff_cluster` |
| partition outline | about 2:1, 48% utilization; die at most 20,400 um2 | 200.66 x 100.71 um (20,209 um2), 48.0% final | unchanged, 48.0% final | unchanged | `partition_targets` |
| top outline | about 1.2:1, channels at most 12 um; die at most 168,000 um2 | 449.33 x 370.17 um (166,330 um2, 1.21:1), channels at most 11.994 um | unchanged | unchanged | `cluster_targets` |
| SLVT share | at most 35% per level | partition 8.5%, top 12.7% | partition 8.5%, top 12.7% | not run | `partition_targets`, `cluster_targets` |
| scan chains | at most 400 flops, one domain | partition 24 chains of at most 284; shift through every chain (24 of 24, 164 of 164) | partition chains of at most 296; shift through every chain (24 of 24, 164 of 164) | partition: shift through all 24 chains of layout I with its 29 spare flops; top not run | `partition_scan_shift`, `cluster_scan_shift` |
| BIST on the final netlists | shown | partition healthy and 11 faults; cluster healthy and four faulty SRAMs | partition healthy and 11 faults; cluster healthy and four faulty SRAMs | not run | `bist_netlist`, `bist_cluster_netlist` |
| DRC windows (sampled by the deck) | - | 47 of 231 (partition), 342 of 1,710 (top) | partition: the whole run and `--seed 2` and `3` pass, 104 of 231 windows in all; top: the whole run and `--seed 2` and `3` pass, 626 of 1,710 windows in all | not run | release run |

## What is closed and what is open

Closed: the specification, plan and review table; the RTL at full size; the reference model, the bench and the project's own tests; coverage and mutants; both levels from RTL to GDS with hand-off views, signed off in release 1.0; ECO 1 specified, reviewed (DR-34 to DR-45 in `doc/design_review.rst`), made as a scripted stage on the routed partition and signed off at both levels as release 1.1, also with `--release`, with every project check passing on the ECO layouts; the floorplan check of the context-window regions (DR-32).

Open:

- the top's global route ends three tracks over, which the detailed route closes with no marker (DR-2);
- the worst hot-spot bin lies about 5% under its limit (DR-27);
- mutant survivors that no bench run can reach, each listed with its answer below.
- release 1.2: the power goal (8.959 mW on the flow's layout against 8.783, in `signoff/pending`), the top's timing with spare groups, the hot-spot ratio of the fresh layouts (design review P-2), the top's own power against release 1.1's, and the release run (design review P-1 to P-5, `runs/power-2.rst`).

Mutants that the sign-off's draw has shown surviving, and how each is answered (none of them lies in the ECO's logic, whose hand-made mutants the bench catches):

| mutant | answer |
|---|---|
| `prs_table_port.sv:182` (`rst_n` stuck at 1 in the BIST start) | caught by `+test=core_reset` (a BIST start met by a one-edge reset in test mode) |
| `prs_table_port.sv:113`, a bit of the `REGISTER_BIST` constant inverted (top) | caught by `+test=errors` |
| `prs_mbist.sv:93` (`step != 2'd1` stuck at 1, in the write) | writes the value already stored while the SRAMs are healthy; caught by the BIST fault test (`scripts/run_bist_fault.sh`), which no sign-off bench run can be, since the bench does not reach inside the design |
| `prs_mbist.sv:188` (`start` stuck at 0 in the fail logic), `prs_mbist.sv:162` (`check_address[5]` stuck at 0) | change only the fail flag and the recorded address, which stay 0 with healthy SRAMs; caught by the BIST fault test |
| `prs_table_port.sv:113` (the `REGISTER_BIST` match stuck at 1, partition) | changes only the BIST register's SRAM and address fields, which are 0 with healthy SRAMs; caught by the BIST fault test |
| `prs_vector_output.sv:123` (`load_beat` stuck at 1) | equivalent at the cluster's ports: the top samples the status only when it takes the second beat, which it always takes in the cycle the mutant matches the original |

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | plan, interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's SRAM simulation models |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `tests/` | the project's own test benches, their inputs and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, scan swap, stitch and reorder, and the ECO stage (`flow/eco/`) |
| `eco/` | ECO 1's RTL, model and bench changes as patches to release 1.0's sources |
| `designs/` | the sign-off's design descriptions, of release 1.0 and of ECO 1's patched sources |
| `scripts/` | stage runner, checks, flat timing, skew, drop and hot spots, pictures, CI and sign-off runners |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool commands, synthesis script, router settings, tool versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`. OpenROAD and OpenSTA time, draw and solve the static drop, ngspice solves the drop by layer, KLayout merges the GDS, and Verilator runs the bench. `make` rebuilds every result from committed files into `build/`, which is a link to a folder outside the checkout.

## Tests and builds

CI runs `bash .ci/run`, which calls `make ci` (`scripts/ci.sh`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels of release 1.0 and of ECO 1 (on the patched copy of the sources), the project's own function tests and their bad inputs, the partition's flow through placement with equivalence of its placed netlist, the scan shift test, the floorplan and target checks with their bad cases, and `signoff run --early` at both levels and on the ECO's synthesized partition. It prints one line per step and ends with `N passed, N failed`; on a clean clone of `e1fcdbe` with an empty HOME it gave 31 passed, 0 failed in 16 minutes on 4 threads; the power variant's placement of the partition and its spare check, with that check's bad copies, are among its steps.

`make signoff` (`scripts/signoff.sh`) builds both levels of release 1.0 to GDS with their hand-off views, applies the ECO's patches (`eco/state_limit/`) to a copy of the sources in `build/eco/state_limit/src`, makes the ECO on the routed partition (`make eco-handoff`: synthesis of the patched RTL, the chains of the release layout, the target netlist, the ECO stage `flow/eco/eco.tcl`, GDS, views and latency report), runs the sign-off command on the ECO's configurations (`signoff/prs_partition_state_limit.toml`, `signoff/prs_cluster_state_limit.toml`), and then the project's own checks on the ECO layouts: floorplan and targets, the top's layout against its release files, scan shift, BIST on the final netlists, the four-state run, flat timing and skew, the flat drop and its check against the top's sign-off model, hot spots, the IR maps, the virus workload, and the check that each level's fast, typical and slow views hold their own corner's delays, with its bad case. `make signoff RELEASE=1.0` runs release 1.0's sign-off and checks on its own layouts instead. `make handoff LEVEL=prs_partition` (or `prs_cluster`) collects release 1.0's files of a level in `build/handoff/`, and `make eco-handoff` release 1.1's in `build/handoff/state_limit/`. `doc/integration.rst` is the chip team's guide to the hand-off.
