Make signoff 5: release 1.1 on a new machine, with signoff 1.6d
================================================================

``make signoff`` ran from a fresh clone of commit ``d1e3bc3`` with an empty build folder, on eight threads, on a machine that held no earlier build, with version 1.6d of the sign-off command. It rebuilt release 1.0's layouts, made ECO 1 on the routed partition, ran the sign-off command on the ECO's configurations, and then the project's own checks on the ECO layouts. All 22 steps passed, in 59 minutes (3,542 s, the sum of the steps' wall times); the machine ran nothing else but the two frozen probes below, which took 35 s.

The layouts are the files of make-signoff-4: the ECO partition's DEF has sha256 ``0f8b776c63568a44...`` as there, and the top's DEF, netlist and SPEF equal the release files (``cluster_unchanged``). Every sign-off figure below equals make-signoff-4's.

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``partition_handoff``: release 1.0 partition to GDS, views, netlist, SPEF, SDC
     - PASS
     - 315 s
   * - ``cluster_handoff``: release 1.0 top to GDS, views, netlist, SPEF, SDC
     - PASS
     - 547 s
   * - ``eco``: patched sources, synthesis, chains, target netlist, ECO stage, GDS, views, latency report, top GDS and views, hand-off
     - PASS: the ECO DEF is make-signoff-4's file
     - 125 s
   * - ``signoff_partition``
     - PASS: SIGNOFF PASS prs_partition-state_limit, 30 checks (setup +2.9 ps at SS, hold +9.7 ps at FF, power 37.15 mW; 24,950 cells at synthesis; goals 5 of 5)
     - 430 s
   * - ``signoff_cluster``
     - PASS step: SIGNOFF OPEN prs_cluster-state_limit, 30 checks pass, frozen open (tool) (setup +9.2 ps, hold +6.7 ps, power 252.26 mW; drc on 342 of 1,710 windows)
     - 1173 s
   * - ``cluster_unchanged``, ``cluster_unchanged_case``
     - PASS: the top's DEF, netlist and SPEF equal the release files; the copy with a moved cell fails (first difference at line 3,728)
     - 0, 0 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS (24 chains, longest 296 flops, each in one clock domain)
     - 6, 4, 1 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS
     - 1, 1 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS: healthy and 11 fault cases on the partition's netlist; healthy and four faulty SRAMs on the cluster's
     - 7, 8 s
   * - ``fourstate``
     - PASS
     - 0 s
   * - ``flat_timing``
     - PASS: met in both modes at SS and FF
     - 71 s
   * - ``flat_skew``
     - PASS: skew 64.7 ps at SS and 57.2 ps at FF; the top's mean -4.5 ps and -2.5 ps from the flat mean
     - 34 s
   * - ``flat_ir``
     - PASS: 2.134% VDD, 2.172% VSS at 1.25 times the virus power (estimate)
     - 483 s
   * - ``flat_ir_reconcile``
     - PASS: the top alone within 10% of its sign-off drop
     - 242 s
   * - ``hot_spots``
     - PASS: no bin over, worst 1.90 in u_partition3 (estimate)
     - 7 s
   * - ``ir_maps``
     - PASS
     - 5 s
   * - ``virus``
     - PASS: the workload on the RTL and both ECO netlists
     - 82 s

The top's frozen item, tried again
----------------------------------

With signoff 1.6d, ``signoff run signoff/prs_cluster_state_limit.toml --only frozen`` stops as before with "frozen.start is the final layout itself" (7 s). The same run with the release database ``build/prs_cluster/6_final.odb`` as ``frozen.start``, in a scratch copy of the configuration that was not kept, stops because the check's database reader is older than the flow's ("incompatible database schema revision 0.139 > 0.129"). The item stays in ``signoff/pending`` as a fault of the tool, and ``make eco-top-unchanged`` stands in for it.

Release bars
------------

On this run's build, each in its own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/prs_partition_state_limit.toml --release``
     - SIGNOFF PASS prs_partition-state_limit, 30 checks (drc 506 s)
   * - ``signoff run signoff/prs_cluster_state_limit.toml --release``
     - SIGNOFF FAIL, on the frozen item alone (30 checks pass); the release bars take no pending row

The DRC seeds of make-signoff-4 (2 and 3 at both levels, all passing) were not run again, since the layout files are the same.

Bad inputs on the ECO layouts
-----------------------------

The bad-input targets, which ``make signoff`` does not run, ran on this build with the ECO's layouts and sign-off runs (``FLAT_PARTITION``, ``FLAT_TOP``, ``IR_PARTITION_RUN``, ``IR_TOP_RUN`` and ``IR_PARTITION_LEF`` set as ``scripts/signoff.sh`` sets them for release 1.1, and the virus cases from the patched copy of the sources):

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make flat-ir-cases``
     - 14 of 14 bad inputs fail as they must (1,802 s)
   * - ``make hot-spots-cases``
     - 4 of 4 as they must (the uniform case passes, as it must)
   * - virus cases (``tests/cases/virus_bad_inputs.sh`` on the ECO netlist and its activity)
     - 3 of 3 fail as they must
   * - ``make flat-cases``
     - failed at commit ``d1e3bc3``: the parasitics without ``vec_valid`` stop the timing as they must, but the leaf clock net made 40 times as resistive left the skew at 72.3 ps (72.4 ps on release 1.0's layouts), under its 100 ps, and the skew run failed only on the top's mean (-5.8 ps). At 200 times (commit ``9c3781f``) the skew misses (204.3 ps) and the target passes on the ECO's and on release 1.0's layouts.

View corners
------------

``make check-view-corners`` (commit ``e5f87a6``, after this run) on this build's views: the partition's three views hold 1,932 delay arcs and the top's 6,276 in each corner, falling from slow to fast, with the fast clock-to-output and clock tree arcs at 0.492 to 0.591 times the slow ones (partition) and 0.499 to 0.582 (top), the same on release 1.0's views and on the ECO's. The partition's views with the fast view made from the slow one fail it (``make check-view-corners-case``).
