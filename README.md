# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Routed top by unit](runs/prs_cluster-units.png)

The routed top (run top-route-3, run 3): six partitions in three rows of two with 12 um channels, the vector merge in the east strip, the configuration unit in the north strip, and the passing pipe's two stages along the south and north edges. The full layout is in `runs/prs_cluster-final.png` and `runs/prs_partition-final.png`.

**Status: not signed off.** The partition passes the sign-off command whole (SIGNOFF PASS). The top's whole run gives SIGNOFF OPEN (top-route-3 run 4): 28 checks pass, and it misses setup by 1.9 ps at one endpoint. Its drop check fails on a fault of the command's model of a partition's current, and the project's flat drop analysis stands in for it and meets the specification. The project's own checks miss on hot spots, flat timing and the top's mean clock arrival. Each miss stands in `signoff/pending`. The RTL was frozen at `57015a2`; the only change since is the vector merge's clock gates, one per data slice (`9815034`).

## Targets and results

The figures come from the runs named in the last column, on the layouts that `make signoff` rebuilt from a clean checkout of `4fa7aef` with the same figures (`runs/make-signoff-1.rst`).

| target | specification | result | commit, run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks | `8861e90`, partition-route-2 |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; setup (-1.9 ps) and the drop (a fault of the command) open | `ef7ed59`, top-route-3 run 4 |
| setup at SS, partition | 0 ps or more | +25.2 ps | `8861e90`, partition-route-2 |
| hold at FF, partition | 0 ps or more | +6.2 ps | `8861e90`, partition-route-2 |
| setup at SS, top (partitions by their views) | 0 ps or more | -1.9 ps at 1 endpoint (`hdr3_valid` into `u_partition3`) | `66a7512`, top-route-3 run 3 |
| hold at FF, top | 0 ps or more | +9.0 ps | `66a7512`, top-route-3 run 3 |
| slew, top | 0.32 ns | met at every pin (0.3233 ns at one vector repeater in run 3, mended by a same-footprint SLVT driver) | top-route-3 run 4 |
| flat timing, both levels | met at SS and FF in both modes | func SS: setup -19.1 ps at 4 endpoints (hdr0, hdr2 and hdr4_ready, vec_port[1]); func FF and shift at SS and FF met, hold met | `66a7512`, `make flat-timing` |
| core clock skew, flat | 100 ps | 61.2 ps at SS, 43.7 ps at FF | `66a7512`, `make flat-skew` |
| top's mean clock arrival, flat | within 5 ps of the flat mean (the plan's) | +16.1 ps at SS, +6.5 ps at FF | `66a7512`, `make flat-skew` |
| static IR drop, flat | 3% per rail at 1.25 times the virus power | 2.23% VDD, 2.27% VSS (estimate) | `66a7512`, `make flat-ir` |
| hot spots | no 20 x 20 um bin over twice the mean | 14 bins over, worst 2.66 (estimate) | `66a7512`, `make hot-spots` |
| static drop, top alone | 2.1% (the limit's share) | 2.18% VDD, 2.21% VSS (estimate; a fault of the command's partition model, see below) | `66a7512`, top-route-3 run 3 |
| static drop, partition alone | 0.3% (the limit's share) | 0.16% (estimate) | `8861e90`, partition-route-2 |
| port throughput | 200 Mpps | 200.0 Mpps | `66a7512`, bench `+test=throughput` |
| cluster throughput | 893 Mpps | 1000.0 Mpps | `66a7512`, bench `+test=throughput` |
| mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | `8861e90` and `66a7512`, sign-off runs |
| coverage | 90% of lines and branches | pass at both levels | `8861e90` and `66a7512`, sign-off runs |
| partition cells | about 26,000 | 24,883 logic cells, 32,010 placed with tree and repair buffers | `8861e90`, partition-route-2 |
| top's own cells | about 13,000 | 15,433 logic cells at synthesis, 61,177 placed with repeaters, trees and repair buffers | `66a7512`, top-route-3 run 3 |
| partition outline | about 2:1, 48% utilization; die at most 20,400 um2 | 200.66 x 100.71 um (20,209 um2, 2.00:1), 44.8% placed, 47.2% final | `8861e90`, partition-route-2 |
| top outline | about 1.2:1, channels at most 12 um; die at most 168,000 um2 | 449.33 x 370.17 um (166,330 um2, 1.21:1), channels at most 11.99 um | `66a7512`, top-route-3 run 3 |
| SLVT share | at most 35% per level | partition 7.8%, top 10.4% | `66a7512`, `make check-targets` |
| scan chains | at most 400 flops, one domain | partition 24 chains of at most 284, top 20 of its own of at most 397; shift test through every chain | `66a7512`, `make scan-shift` |
| BIST on the final netlists | shown | partition: healthy and 11 faults; cluster through configuration packets: healthy and four faulty SRAMs | `66a7512`, `scripts/run_bist_fault.sh` |

Figures of power, drop and hot spots rest on the SRAMs' typical-only views and stated currents, and paths through the SRAMs on their typical-only timing, so they are estimates.

## What is closed and what is open

Closed: the specification, plan and review table; the RTL at full size; the reference model, the bench and the project's own tests (four-state reset run, tables lost at a core reset, SRAM model test, BIST with faulty SRAMs on the RTL and the final netlists of both levels, scan shift through every chain at both levels, the virus workload on the RTL and both final netlists); coverage and mutants; the partition from RTL to GDS and hand-off views, signed off; the top's vector port (`vec_ready` now meets), its slew but for one pin, its outline and the partition's utilization.

Open, each with its figure in `signoff/pending`:

- the top's setup at SS, -1.9 ps at one window valid into an east partition (run top-route-3 run 3),
- the top's drop check (2.18% and 2.21% against its 2.1% share). The command draws each partition's whole current at one node and ties it along a single row to the partition's thin pin straps, so 53% of the figure lies in the partition's own straps (`runs/top-ir-1.rst`). The row is a fault of the command, and the flat analysis, reconciled with the command's model to within 1 uV on the top alone, stands in: 2.23% and 2.27% at 1.25 times the virus power against 3% (estimate),
- hot spots: 14 bins over twice the mean, worst 2.66 in the top's vertical channel and 2.35 on a partition's context-window region, after three attempts (`runs/hot-spots-1.rst`, `runs/hot-spots-2.rst`),
- flat timing: the west partitions' ready outputs miss by up to 19.1 ps at SS with port budgets counted from the flat mean of all registers,
- the top's own registers clock 16.1 ps after the flat mean at SS, against 5 ps,
- the top's global route ends 1 to 5 tracks over in the channels, which the detailed route closes with no marker (DR-2).

`make signoff` from a clean checkout of commit `4fa7aef` took 79 minutes and reproduced every figure of the table to the last digit (`runs/make-signoff-1.rst`). Its sign-off runs also failed the lock, levels and record checks, because the clone's copy of the locked limits and the recorded top figures were older than the commit; the lock check passed on the same clone once its copy was current. No release run was made, since the top is not signed off: this is not release 1.0.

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
