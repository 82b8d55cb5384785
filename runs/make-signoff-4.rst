Make signoff 4: release 1.1, ECO 1 from a clean checkout
========================================================

``make signoff`` ran from a fresh clone of commit ``80a4d36`` with an empty build folder, on eight threads, beside other work on the machine (the release runs and DRC seeds below, on the build of the first clean run). It rebuilt release 1.0's layouts, made ECO 1 on the routed partition, ran the sign-off command on the ECO's configurations, and then the project's own checks on the ECO layouts. All 22 steps passed, in 105 minutes 48 seconds (6,348 s).

A first clean run of commit ``f2b6509`` had come through the same layouts and both sign-off runs, and failed six own checks: five found no scan chain record beside the ECO's layouts, and the virus workload's activity reader could not find ``flow/`` in the patched copy of the sources. The ECO stage now writes the record of its chains and the top keeps its release record (``efa2590``), and the copy takes ``flow/`` (``80a4d36``). Neither change touches a layout: the ECO partition's DEF is the same file in both runs and in the working build (sha256 ``0f8b776c63568a44...``), and so are the top's.

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - release 1.0 partition to GDS, views, netlist, SPEF, SDC
     - PASS
     - 487 s
   * - release 1.0 top to GDS, views, netlist, SPEF, SDC
     - PASS
     - 1105 s
   * - ECO 1: patched sources, synthesis, chains, target netlist, ECO stage, GDS, views, latency report, top GDS and views, hand-off
     - PASS: 57 cells added, 6 removed; the ECO DEF is the working build's file
     - 233 s
   * - ``signoff_partition``
     - PASS: SIGNOFF PASS prs_partition-state_limit, 30 checks (setup +2.9 ps at SS, hold +9.7 ps at FF, drop 0.147% VDD and 0.245% VSS, power 37.15 mW; frozen: 57 added, 0 moved, 209 nets rerouted; goals pass)
     - 1079 s
   * - ``signoff_cluster``
     - PASS step: SIGNOFF OPEN prs_cluster-state_limit, 30 checks pass, frozen open (tool) (setup +9.2 ps, hold +6.7 ps, drop 1.677% VDD and 1.797% VSS, power 252.26 mW)
     - 1763 s
   * - ``cluster_unchanged``, ``cluster_unchanged_case``
     - PASS: the top's DEF, netlist and SPEF equal the release files; the copy with a moved cell fails
     - 1, 1 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS (regions as planned with all members; partition 48.0% utilization, SLVT 8.5%, chains of at most 296; top unchanged)
     - 8, 6, 2 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS: 24 of 24 chains, 164 of 164 chains
     - 1, 3 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS: healthy and 11 fault cases on the partition's netlist; healthy and four faulty SRAMs on the cluster's
     - 15, 13 s
   * - ``fourstate``
     - PASS
     - 1 s
   * - ``flat_timing``
     - PASS: met in both modes at SS and FF
     - 118 s
   * - ``flat_skew``
     - PASS: skew 64.7 ps at SS and 57.2 ps at FF; the top's mean -4.5 ps and -2.5 ps from the flat mean
     - 56 s
   * - ``flat_ir``
     - PASS: 2.134% VDD, 2.172% VSS at 1.25 times the virus power (estimate)
     - 876 s
   * - ``flat_ir_reconcile``
     - PASS: the top alone within 10% of its sign-off drop
     - 417 s
   * - ``hot_spots``
     - PASS: no bin over, worst 1.90 in u_partition3 (estimate)
     - 11 s
   * - ``ir_maps``
     - PASS
     - 8 s
   * - ``virus``
     - PASS: the workload on the RTL and both ECO netlists
     - 144 s

Release bars and DRC seeds
--------------------------

These ran on the build of the first clean run (commit ``f2b6509``), whose layouts, views and sign-off figures are those of this run.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/prs_partition_state_limit.toml --release``
     - SIGNOFF PASS prs_partition-state_limit, 30 checks
   * - ``signoff run signoff/prs_cluster_state_limit.toml --release``
     - SIGNOFF FAIL, on the frozen item alone (30 checks pass); the release bars take no pending row
   * - partition ``--only drc --seed 2``, ``--seed 3``
     - PASS, PASS: 47 of 231 windows each, 104 distinct windows with the whole run's (``scripts/drc_windows.py``)
   * - top ``--only drc --seed 2``, ``--seed 3``
     - PASS, PASS: 342 of 1,710 windows each, 626 distinct windows with the whole run's

What was not run
----------------

The bad-input targets ``make virus-cases``, ``make flat-ir-cases`` and ``make hot-spots-cases`` are not part of ``make signoff`` and were not run on these layouts. Release 1.0's own sign-off (``make signoff RELEASE=1.0``) was not run again; its layouts are rebuilt by this run and are the files of make-signoff-3.
