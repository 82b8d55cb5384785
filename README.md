# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Routed top by unit](runs/prs_cluster-units.png)

The routed top (run top-route-4, run 7): six partitions in three rows of two with 12 um channels, the vector merge in the east strip, the configuration unit in the north strip, and the passing pipe's two stages along the south and north edges. The full layout is in `runs/prs_cluster-final.png` and `runs/prs_partition-final.png`.

**Status: not signed off.** The partition passes the sign-off command whole (SIGNOFF PASS). The top's whole run (top-route-4 run 7) passes 28 checks, its drop among them, and misses setup by 1.5 ps at one endpoint; its record check failed on the cell area, which has been recorded again. The project's own checks miss on hot spots, on flat hold in shift mode at three scan inputs, and on the top's mean clock arrival at FF. Each miss stands in `signoff/pending`. The RTL was frozen at `57015a2`; the only change since is the vector merge's clock gates, one per data slice (`9815034`).

## Targets and results

The figures come from the runs named in the last column. The top's are those of top-route-4 run 7 (flow of commit `d52e944`), whose whole sign-off is in `runs/top-route-4.rst`; `make signoff` from a clean checkout of `ede13e1` is under way and is to confirm them.

| target | specification | result | commit, run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks | `8861e90`, partition-route-2 |
| sign-off, top | SIGNOFF PASS | not signed off: 28 checks pass; setup open (-1.5 ps); record failed on the cell area, recorded again in `ede13e1` | `d52e944`, top-route-4 run 7 |
| setup at SS, partition | 0 ps or more | +25.2 ps | `8861e90`, partition-route-2 |
| hold at FF, partition | 0 ps or more | +6.2 ps | `8861e90`, partition-route-2 |
| setup at SS, top (partitions by their views) | 0 ps or more | -1.5 ps at 1 endpoint (`core_rst_n` to `hdr5_ready`, 550 ps port to port) | `d52e944`, top-route-4 run 7 |
| hold at FF, top | 0 ps or more | +2.3 ps | `d52e944`, top-route-4 run 7 |
| slew, top | 0.32 ns | met at every pin | `d52e944`, top-route-4 run 7 |
| flat timing, both levels | met at SS and FF in both modes | func met at SS (+2.1 ps) and FF; shift met at SS; shift FF hold -3.6 ps at 3 scan inputs into two partitions | `d52e944`, `make flat-timing` |
| core clock skew, flat | 100 ps | 79.2 ps at SS, 64.0 ps at FF | `d52e944`, `make flat-skew` |
| top's mean clock arrival, flat | within 5 ps of the flat mean (the plan's) | -0.2 ps at SS, -10.8 ps at FF | `d52e944`, `make flat-skew` |
| static IR drop, flat | 3% per rail at 1.25 times the virus power | 2.11% VDD, 2.15% VSS (estimate) | `d52e944`, `make flat-ir` |
| hot spots | no 20 x 20 um bin over twice the mean | 14 bins over, worst 2.47 (estimate) | `d52e944`, `make hot-spots` |
| static drop, top alone | 2.1% (the limit's share) | 1.66% VDD, 1.78% VSS (estimate) | `d52e944`, top-route-4 run 7 |
| static drop, partition alone | 0.3% (the limit's share) | 0.16% (estimate) | `8861e90`, partition-route-2 |
| port throughput | 200 Mpps | 200.0 Mpps | `d52e944`, bench `+test=throughput` |
| cluster throughput | 893 Mpps | 1000.0 Mpps | `d52e944`, bench `+test=throughput` |
| mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | `8861e90` and `d52e944`, sign-off runs |
| coverage | 90% of lines and branches | pass at both levels | `8861e90` and `d52e944`, sign-off runs |
| partition cells | about 26,000 | 24,883 logic cells, 32,010 placed with tree and repair buffers | `8861e90`, partition-route-2 |
| top's own cells | about 13,000 | 15,455 logic cells at synthesis, 65,670 placed with repeaters, trees and repair buffers (9,517 um2) | `d52e944`, top-route-4 run 7 |
| partition outline | about 2:1, 48% utilization; die at most 20,400 um2 | 200.66 x 100.71 um (20,209 um2, 2.00:1), 44.8% placed, 47.2% final | `8861e90`, partition-route-2 |
| top outline | about 1.2:1, channels at most 12 um; die at most 168,000 um2 | 449.33 x 370.17 um (166,330 um2, 1.21:1), channels at most 11.99 um | `d52e944`, top-route-4 run 7 |
| SLVT share | at most 35% per level | partition 7.8%, top 10.0% | `d52e944`, `make check-targets` |
| scan chains | at most 400 flops, one domain | partition 24 chains of at most 284, top 20 of its own of at most 397; shift test through every chain (164 of 164 in the cluster) | `d52e944`, `make scan-shift` |
| BIST on the final netlists | shown | partition: healthy and 11 faults (`8861e90`); cluster through configuration packets: healthy and four faulty SRAMs | `d52e944`, `scripts/run_bist_fault.sh` |

Figures of power, drop and hot spots rest on the SRAMs' typical-only views and stated currents, and paths through the SRAMs on their typical-only timing, so they are estimates.

## What is closed and what is open

Closed: the specification, plan and review table; the RTL at full size; the reference model, the bench and the project's own tests (four-state reset run, tables lost at a core reset, SRAM model test, BIST with faulty SRAMs on the RTL and the final netlists of both levels, scan shift through every chain at both levels, the virus workload on the RTL and both final netlists); coverage and mutants; the partition from RTL to GDS and hand-off views, signed off; the top's vector port, slew, outline and drop (two M6 pairs on each partition row's middle, where the sign-off draws a partition's current, `runs/top-route-4.rst`); flat timing of the functional mode at SS and FF.

Open, each with its figure in `signoff/pending`:

- the top's setup at SS, -1.5 ps at one endpoint: the reset gate's net to the six header ready ports runs south to the west edge and then north along it, about 100 um longer than a tree from mid-height would be (run top-route-4 run 7),
- hot spots: 14 bins over twice the mean, worst 2.47 in the top's vertical channel and 2.35 on a partition's context-window region. A fourth attempt on a trial copy of the partition left 4 bins over and was not adopted (`runs/hot-spots-1.rst` to `runs/hot-spots-3.rst`),
- flat hold in shift mode at FF, -3.6 ps at three scan inputs into partitions 4 and 5, which the partition's timing views, written in the functional mode, do not show to the top,
- the top's own registers clock 10.8 ps before the flat mean at FF (-0.2 ps at SS), against 5 ps: the top's tree speeds up more from SS to FF than the partitions',
- the top's global route ends one track over in run 7 (none in runs 2 and 3 of the same record), which the detailed route closes with no marker (DR-2).

`make signoff` from a clean checkout of commit `4fa7aef` took 79 minutes and reproduced the figures of its time (`runs/make-signoff-1.rst`). No release run was made, since the top is not signed off: this is not release 1.0.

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
