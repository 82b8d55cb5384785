# lamproite-prs: ingress header parser cluster

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch, in ASAP7 at 1.0 GHz. Six hardened parser partitions (`prs_partition`, one port each, four SRAMs each) sit under a top (`prs_cluster`) that merges their 768-bit header vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

![Routed top](runs/prs_cluster-final.png)

The routed top (run top-route-2): six partitions in three rows of two with 12 um channels, the merge in the east strip, the passing bus and the configuration unit in the south and north strips.

**Status: not signed off.** The partition passes the sign-off command whole (SIGNOFF PASS). The top has been through one whole run after its rebuild on the final partition and fails on setup, slew and its share of the drop, listed in `signoff/pending` and below. The RTL is frozen at commit `57015a2`.

## Targets and results

| target | specification | result | commit, run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks | `278beab`, partition-route-1 run 6 |
| sign-off, top | SIGNOFF PASS | FAIL: 26 checks pass; setup, slew and the top's drop share fail | `7bd7586`, top-route-2 |
| setup at SS, partition | 0 ps or more | +34.5 ps | `278beab`, partition-route-1 run 6 |
| hold at FF, partition | 0 ps or more | +9.5 ps | `278beab`, partition-route-1 run 6 |
| setup at SS, top (partition by its views) | 0 ps or more | -44.0 ps, 10 endpoints (vec_ready to the merge's clock gates) | `7bd7586`, top-route-2 |
| hold at FF, top | 0 ps or more | +5.2 ps | `7bd7586`, top-route-2 |
| flat timing, both levels | met at SS and FF in both modes | func SS: setup -42.3 ps at 75 top output ports, hold -4.5 ps at 3 top endpoints; FF met | `7bd7586`, `make flat-timing` |
| core clock skew, flat | 100 ps | 86.9 ps at SS, 65.3 ps at FF | `7bd7586`, `make flat-skew` |
| static IR drop, flat | 3% per rail at 1.25 times the virus power | 2.06% VDD, 2.21% VSS (estimate) | `7bd7586`, `make flat-ir` |
| hot spots | no 20 x 20 um bin over twice the mean | 26 bins over, worst 3.11 (estimate) | `7bd7586`, `make hot-spots` |
| static drop, top alone | 1.8% (the limit's share) | 2.55% VDD, 2.57% VSS (estimate) | `7bd7586`, top-route-2 |
| static drop, partition alone | 0.6% (the limit's share) | 0.16% (estimate) | `278beab`, partition-route-1 run 6 |
| port throughput | 200 Mpps | 200.0 Mpps | `278beab`, bench `+test=throughput` |
| cluster throughput | 893 Mpps | 1000.0 Mpps | `278beab`, bench `+test=throughput` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93% and 90%, top 93% and 95% | `3d471ab`, CI |
| coverage | 90% of lines and branches | partition 98.4% and 98.4%, top 98.9% and 98.9% | `3d471ab`, CI |
| partition cells | about 26,000 | 24,883 logic cells, 34,507 placed with tree and repair buffers | `278beab`, partition-route-1 run 6 |
| top's own cells | about 13,000 | 15,446 logic cells at synthesis, 61,760 placed with repeaters, trees and repair buffers; 164,744 over all levels | `7bd7586`, top-route-2 |
| partition outline | about 2:1, 48% utilization | 191.70 x 98.01 um (1.96:1), 48.0% placed, 51.6% final | `278beab`, partition-route-1 run 6 |
| top outline | about 1.2:1, channels at most 12 um | 425.4 x 348.0 um (1.22:1), channels at most 11.96 um | `7bd7586`, top-route-2 |
| SLVT share | at most 35% per level | partition 3.4%, top 0% | `7bd7586`, `make check-targets` |
| scan chains | at most 400 flops, one domain | partition 24 chains, at most 284 flops; shift test through every chain | `278beab`, `make scan-shift` |

Figures of power, drop and hot spots rest on the SRAMs' typical-only views and stated currents, and paths through the SRAMs on their typical-only timing, so they are estimates.

## What is closed and what is open

Closed: the specification, plan and review table; the RTL at full size, frozen; the reference model, the twelve-run bench and the project's own tests (four-state reset run, tables lost at a core reset, SRAM model test, BIST with faulty SRAMs on the RTL and on the final netlist, scan shift through every chain at both levels); coverage and mutants in CI; the partition from RTL to GDS and hand-off views, signed off.

Open, each with its figure in `signoff/pending`:

- the top's setup at SS (-44.0 ps at 10 endpoints, `vec_ready` to the merge's clock gates), which needs `vec_ready` registered or the gates split by region,
- slew at 20 pins of the top (vector repeaters and passing-bus scan inputs); the ECO that mends them does not route clean yet in the crowded east strip,
- the top's static drop of 2.55% against its 1.8% share of the limit, while the flat drop of both levels, 2.21% at 1.25 times the virus power, is within the specification's 3% (both estimates),
- the hot-spot rule: 26 bins over twice the mean, worst 3.11, in each partition's context windows (`runs/hot-spots-1.rst`),
- flat timing: the top's output ports miss by up to 42.3 ps when port budgets count from the mean arrival of all registers flat, and 3 hold endpoints of the top miss by 4.5 ps,
- the partition's final utilization of 51.6% (48.0% placed) against 48%,
- a global-route overflow of 18 tracks in the east strip, which the detailed route closes with no marker.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | plan, interface specification, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's SRAM simulation models |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `tests/` | the project's own test benches, their inputs and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, scan swap and stitch |
| `scripts/` | stage runner, checks, flat timing, skew, drop and hot spots, pictures, CI and sign-off runners |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool commands, synthesis script, router settings, tool versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`. OpenROAD and OpenSTA time and draw, KLayout merges the GDS, and Verilator runs the bench. `make` rebuilds every result from committed files into `build/`, which is a link to a folder outside the checkout.

## Tests and builds

CI runs `bash .ci/run`, which calls `make ci` (`scripts/ci.sh`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the project's own function tests and their bad inputs, the partition's flow through placement with equivalence of its placed netlist, the scan shift test, the floorplan and target checks, and `signoff run --early` at both levels. It prints one line per step and ends with `N passed, N failed`. A clean-clone run took 11 minutes.

`make signoff` (`scripts/signoff.sh`) builds both levels to GDS with their hand-off views, runs the sign-off command at each level, and then the project's own checks on the final layouts. `make handoff LEVEL=prs_partition` (or `prs_cluster`) collects a level's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC in `build/handoff/`.
