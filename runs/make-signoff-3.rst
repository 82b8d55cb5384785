make signoff 3: the release run of commit faaec7a
=================================================

``make signoff`` ran from a fresh clone of commit ``faaec7a`` with an empty build folder, on eight threads, beside other work on the machine (among it the continuous-integration run and the two release runs below). It took 86 minutes 38 seconds (5,198 s). It rebuilt both levels to GDS with their hand-off views, ran the sign-off command whole at each level, and then the project's own checks on the final layouts. The layouts are those of the partition of Hot spots 4 and of Top routing 4, run 10: both final DEFs are the same files as those of the trial builds on which those runs were judged.

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``partition_handoff``: partition to GDS, views, netlist, SPEF, SDC
     - PASS
     - 401 s
   * - ``cluster_handoff``: top to GDS, views, netlist, SPEF, SDC
     - PASS
     - 723 s
   * - ``signoff_partition``
     - PASS: SIGNOFF PASS prs_partition, 29 checks (setup +1.9 ps at SS, hold +9.7 ps at FF, drop 0.147% VDD and 0.243% VSS, power 37.13 mW)
     - 904 s
   * - ``signoff_cluster``
     - PASS: SIGNOFF PASS prs_cluster, 30 checks (setup +9.2 ps at SS, hold +6.7 ps at FF, drop 1.6765% VDD and 1.7962% VSS, power 252.17 mW, 63,402 cells of 9,378.4 um2)
     - 2,015 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS (partition 48.0% utilization, aspect 1.992, SLVT 8.5%; top aspect 1.214, channels at most 11.994 um, SLVT 12.7%)
     - 10, 8, 2 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS: 24 of 24 chains, 164 of 164 chains
     - 6, 3 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS: healthy and 11 fault cases on the partition's netlist; healthy and four faulty SRAMs on the cluster's
     - 10, 11 s
   * - ``fourstate``
     - PASS
     - under 1 s
   * - ``flat_timing``
     - PASS: met in both modes at SS and FF
     - 78 s
   * - ``flat_skew``
     - PASS: skew 64.7 ps at SS and 57.2 ps at FF; the top's mean -4.4 ps and -2.5 ps from the flat mean
     - 36 s
   * - ``flat_ir``
     - PASS: 2.134% VDD, 2.172% VSS at 1.25 times the virus power (estimate)
     - 594 s
   * - ``flat_ir_reconcile``
     - PASS: the top alone, loaded as the sign-off loads it, within 10% of the sign-off's drop on both rails
     - 287 s
   * - ``hot_spots``
     - PASS: no bin over twice the mean (0.83 W/mm2), worst 1.90 in ``u_partition3`` (estimate)
     - 9 s
   * - ``ir_maps``, ``virus``
     - PASS
     - 4, 97 s

The run ends ``19 passed, 0 failed``, and ``signoff/pending`` is empty at this commit. The record check passed at both levels: the top's recorded power (249.016 mW, recorded from a whole run of Top routing 3 and kept since, because the power check run alone leaves out the partitions' power) lies 1.3% under this run's 252.17 mW, within the 2% that the check allows.

Release runs
------------

``signoff run --release`` ran at each level on this run's build, each with its own output folder:

::

    SIGNOFF PASS prs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (834 s)
    SIGNOFF PASS prs_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (2,050 s)

Checks of the release runs
--------------------------

Each check of ``signoff run --release`` with its verdict and the seconds that the run's ``report.json`` gives for it (the command runs its checks side by side):

.. list-table::
   :header-rows: 1

   * - check
     - prs_partition
     - prs_cluster
   * - ``lock``
     - PASS, 0 s
     - PASS, 0 s
   * - ``design``
     - PASS, 68 s
     - PASS, 70 s
   * - ``bench``
     - PASS, 216 s
     - PASS, 92 s
   * - ``coverage``
     - PASS, 313 s
     - PASS, 108 s
   * - ``mutants``
     - PASS, 676 s
     - PASS, 1433 s
   * - ``gatesim``
     - PASS, 593 s
     - PASS, 371 s
   * - ``size``
     - PASS, 35 s
     - PASS, 34 s
   * - ``equiv``
     - PASS, 82 s
     - PASS, 86 s
   * - ``rtl``
     - PASS, 102 s
     - PASS, 106 s
   * - ``structure``
     - PASS, 40 s
     - PASS, 42 s
   * - ``crossings``
     - PASS, 93 s
     - PASS, 94 s
   * - ``frozen``
     - N/A, 0 s
     - N/A, 0 s
   * - ``placement``
     - PASS, 26 s
     - PASS, 39 s
   * - ``macros``
     - PASS, 102 s
     - PASS, 415 s
   * - ``grid``
     - PASS, 37 s
     - PASS, 225 s
   * - ``routing``
     - PASS, 591 s
     - PASS, 930 s
   * - ``antenna``
     - N/A, 16 s
     - N/A, 22 s
   * - ``power``
     - PASS, 728 s
     - PASS, 552 s
   * - ``ir``
     - PASS, 777 s
     - PASS, 986 s
   * - ``drc``
     - PASS, 616 s
     - PASS, 1784 s
   * - ``lvs``
     - PASS, 173 s
     - PASS, 704 s
   * - ``corners``
     - PASS, 234 s
     - PASS, 371 s
   * - ``parasitics``
     - PASS, 234 s
     - PASS, 354 s
   * - ``slack``
     - PASS, 234 s
     - PASS, 371 s
   * - ``clocks``
     - PASS, 829 s
     - PASS, 2040 s
   * - ``electrical``
     - PASS, 228 s
     - PASS, 368 s
   * - ``sdc``
     - PASS, 830 s
     - PASS, 2045 s
   * - ``constrained``
     - PASS, 829 s
     - PASS, 2041 s
   * - ``exceptions``
     - PASS, 829 s
     - PASS, 2040 s
   * - ``rebuilt``
     - N/A, 0 s
     - N/A, 0 s
   * - ``levels``
     - N/A, 0 s
     - PASS, 0 s
   * - ``goals``
     - PASS, 0 s
     - PASS, 0 s
   * - ``faults``
     - N/A, 0 s
     - N/A, 0 s
   * - ``record``
     - PASS, 0 s
     - PASS, 0 s

Pictures
--------

``runs/prs_partition-final.png``, ``runs/prs_cluster-final.png`` (``make picture``) and ``runs/prs_cluster-units.png`` (``make readme-picture``) were drawn from this run's final DEFs, and ``runs/ir-VDD.png`` and ``runs/ir-VSS.png`` are this run's ``make ir-maps`` (flat drop of each rail at 1.25 times the virus power, with the hot-spot map). All power, drop and hot-spot figures rest on the SRAMs' stated currents and typical-only views, so they are estimates.

Not run here
------------

The bad-input targets of the flat drop, hot-spot and virus checks (``make flat-ir-cases``, ``hot-spots-cases``, ``virus-cases``) are not part of ``make signoff`` and were not run on these layouts. Continuous integration passed on a clean clone of ``b8ad604`` (22 passed, 0 failed, 909 s), whose flow and checks are those of ``faaec7a``.
