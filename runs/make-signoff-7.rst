Make signoff 7: release 1.1, the top without a frozen table
===========================================================

``make signoff`` ran from a fresh clone of commit ``adc063b`` with an empty build folder, on eight threads, with version 1.6d of the sign-off command. It rebuilt release 1.0's layouts, made ECO 1 on the routed partition, ran the sign-off command on the ECO's configurations, and then the project's own checks on the ECO layouts. All 25 steps passed, in 73 minutes (4,381 s). The release runs and DRC seeds below ran on its build, the partition's beside the last own checks and the top's after them.

What changed since make-signoff-6: the top's ECO configuration (``signoff/prs_cluster_state_limit.toml``) no longer holds a ``[frozen]`` table, since ECO 1 leaves the top's layout as released and a layout compared with itself proves nothing. Its frozen check now reads ``N/A frozen: the configuration freezes nothing``, and ``make eco-top-unchanged`` holds the top's DEF, netlist and SPEF to the release files, as it did in the earlier runs. ``signoff/pending`` is empty. No source of a layout changed. The earlier run records stand as they were run, with the top OPEN on the frozen item.

Layout files
------------

sha256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - file
     - make-signoff-7
     - earlier runs
   * - ECO partition DEF (``build/eco/state_limit/prs_partition/6_final.def``)
     - ``0f8b776c63568a44``
     - the same in make-signoff-4, 5 and 6
   * - ECO partition netlist, SPEF
     - ``df21e9f0a5bb4c6b``, ``0848a625c51bd8e8``
     - the same in make-signoff-6
   * - ECO partition GDS
     - ``328775f00affb7b1``
     - differs in every run
   * - top DEF, netlist, SPEF (ECO copy, equal to ``build/prs_cluster/``)
     - ``ae7ebe7a2e725781``, ``247cc5e4d55a9594``, ``4906b0b2a817e4e1``
     - the same in make-signoff-6
   * - top GDS with the ECO partition
     - ``da460117af539d07``
     - differs in every run

The GDS files differ from run to run in their header's date (first difference at byte 18). Read by klayout's layout comparison in a scratch script that was not kept, both GDS files hold the same content as make-signoff-6's. make-signoff-4 recorded the checksum of the ECO partition's DEF only, so its DRC seeds can't be carried over by checksum, and seeds 2 and 3 ran again at both levels (below).

Steps
-----

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``partition_handoff``: release 1.0 partition to GDS, views, netlist, SPEF, SDC
     - PASS
     - 366 s
   * - ``cluster_handoff``: release 1.0 top to GDS, views, netlist, SPEF, SDC
     - PASS
     - 585 s
   * - ``eco``: patched sources, synthesis, chains, target netlist, ECO stage, GDS, views, latency report, top GDS and views, hand-off
     - PASS: the ECO DEF is make-signoff-4's file
     - 140 s
   * - ``signoff_partition``
     - PASS: SIGNOFF PASS prs_partition-state_limit, 30 checks; not applicable: antenna, rebuilt, levels, faults (setup +2.9 ps at SS, hold +9.7 ps at FF, power 37.15 mW; 57 cells added, 6 removed, 0 moved, 209 nets rerouted)
     - 455 s
   * - ``signoff_cluster``
     - PASS: SIGNOFF PASS prs_cluster-state_limit, 30 checks; not applicable: frozen, antenna, rebuilt, faults (setup +9.2 ps at SS, hold +6.7 ps at FF, power 252.26 mW, drop 1.797%; drc on 342 of 1,710 windows)
     - 1310 s
   * - ``cluster_unchanged``, ``cluster_unchanged_case``
     - PASS: the top's DEF, netlist and SPEF equal the release files; the copy with one cell moved one site fails (first difference at line 3,728)
     - 0, 0 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS
     - 6, 4, 1 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS
     - 1, 2 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS: healthy and 11 fault cases on the partition's netlist; healthy and four faulty SRAMs on the cluster's
     - 7, 8 s
   * - ``fourstate``
     - PASS
     - 0 s
   * - ``flat_timing``
     - PASS: met in both modes at SS and FF
     - 78 s
   * - ``flat_skew``
     - PASS: skew 64.7 ps at SS and 57.2 ps at FF; the top's mean -4.5 ps and -2.5 ps from the flat mean
     - 39 s
   * - ``flat_ir``
     - PASS: 2.134% VDD, 2.172% VSS at 1.25 times the virus power (estimate)
     - 925 s
   * - ``flat_ir_reconcile``
     - PASS
     - 327 s
   * - ``hot_spots``
     - PASS: no bin over, worst 1.90 in u_partition3 (estimate)
     - 8 s
   * - ``ir_maps``
     - PASS
     - 5 s
   * - ``virus``
     - PASS: the workload on the RTL and both ECO netlists
     - 112 s
   * - ``partition_view_corners``, ``cluster_view_corners``
     - PASS: 1,932 and 6,276 arcs; fast over slow 0.492 to 0.591 and 0.499 to 0.582
     - 0, 1 s
   * - ``view_corners_case``
     - PASS: the fast view made from the slow one fails as it must
     - 1 s

The sign-off figures equal those recorded in ``runs/signoff.csv`` (the record check passed 20 of 20 items at both levels), so nothing was recorded again.

Release bars
------------

On this run's build, each in its own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/prs_partition_state_limit.toml --release``
     - SIGNOFF PASS prs_partition-state_limit, 30 checks (755 s)
   * - ``signoff run signoff/prs_cluster_state_limit.toml --release``
     - SIGNOFF PASS prs_cluster-state_limit, 30 checks; not applicable: frozen, antenna, rebuilt, faults (1,510 s)

A first start of the top's release run, beside this run's ``flat_ir`` step and the partition's release run and seeds, was stopped after 171 s by the kernel for want of memory (exit 137), before any check had judged the layout. It ran again alone after ``make signoff`` had ended, and that run is the one above. The release runs of both levels and a DRC seed beside the flat drop analysis were too much for this machine's 47 GB; the flat drop analysis alone took about 8 GB in make-signoff-8.

DRC seeds
---------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - partition ``--only drc --seed 2``, ``--seed 3``
     - PASS, PASS: 47 of 231 windows each, 104 distinct windows with the whole run's (``scripts/drc_windows.py``), as in make-signoff-4 (305 s, 227 s)
   * - top ``--only drc --seed 2``, ``--seed 3``
     - PASS, PASS: 342 of 1,710 windows each, 626 distinct windows with the whole run's, as in make-signoff-4 (1,463 s, 1,656 s)

What was not run
----------------

The bad-input targets ``make virus-cases``, ``make flat-ir-cases``, ``make hot-spots-cases`` and ``make flat-cases`` were not run on this build; they ran on make-signoff-5's build, whose ECO DEF, netlists and SPEF are these files (``make-signoff-5.rst``).
