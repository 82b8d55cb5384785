Make signoff 4: release 1.1, ECO 1 from a clean checkout
========================================================

``make signoff`` ran from a fresh clone of commit ``80a4d36`` with an empty build folder, on eight threads, beside other work on the machine (the release runs and DRC seeds below, on the build of the first clean run). It rebuilt release 1.0's layouts, made ECO 1 on the routed partition, ran the sign-off command on the ECO's configurations, and then the project's own checks on the ECO layouts. It took TOTAL.

A first clean run of commit ``f2b6509`` had come through the same layouts and both sign-off runs, and failed six own checks: five found no scan chain record beside the ECO's layouts, and the virus workload's activity reader could not find ``flow/`` in the patched copy of the sources. The ECO stage now writes the record of its chains and the top keeps its release record (``efa2590``), and the copy takes ``flow/`` (``80a4d36``). Neither change touches a layout: the ECO partition's DEF is the same file in both runs and in the working build (sha256 ``0f8b776c63568a44...``), and so are the top's.

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
STEPS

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
