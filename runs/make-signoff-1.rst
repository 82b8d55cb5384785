make signoff 1: both levels from a clean checkout
=================================================

``make signoff`` ran from a fresh clone of commit ``4fa7aef`` with an empty build folder, on eight threads, beside other work on the machine. It took 79 minutes 17 seconds and rebuilt both levels to GDS with their hand-off views, ran the sign-off command whole at each level, and then the project's own checks on the final layouts. The layouts came out the same as the working build's: the partition's figures equal those of Partition route 2 and the top's those of Top routing 3, run 3, to the last digit.

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``partition_handoff``: partition to GDS, views, netlist, SPEF, SDC
     - PASS
     - 230 s
   * - ``cluster_handoff``: top to GDS, views, netlist, SPEF, SDC
     - PASS
     - 1,061 s
   * - ``signoff_partition``
     - FAIL on ``lock`` alone: 28 checks pass
     - 534 s
   * - ``signoff_cluster``
     - FAIL: 24 checks pass; ``electrical`` fails, ``slack`` and ``ir`` open, and ``lock``, ``levels`` and ``record`` fail as below
     - 1,643 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS
     - 4, 4, 2 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS
     - 5, 3 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS
     - 11, 10 s
   * - ``fourstate``
     - PASS
     - 1 s
   * - ``flat_timing``
     - FAIL: func SS setup -19.1 ps at 4 endpoints; func FF and shift met
     - 82 s
   * - ``flat_skew``
     - FAIL: skew met, the top's mean +16.1 ps at SS and +6.5 ps at FF from the flat mean
     - 38 s
   * - ``flat_ir``
     - PASS: 2.227% VDD, 2.272% VSS at 1.25 times the virus power (estimate)
     - 675 s
   * - ``flat_ir_reconcile``
     - PASS: the top alone within 10% of its sign-off drop
     - 334 s
   * - ``hot_spots``
     - FAIL: 14 bins over twice the mean (estimate)
     - 8 s
   * - ``ir_maps``, ``virus``
     - PASS
     - 4, 108 s

Three failures of the sign-off runs come from the run's place and time, not from the design:

- ``lock`` at both levels: the clone was made in a folder where the locked limits that the lock check compares against were an older copy, from before the drop shares and outline goals were changed. The partition's lock check, run again on the same clone once that copy was brought up to date, passed (``signoff run signoff/prs_partition.toml --only lock``).
- ``levels`` at the top: it fails because the partition's run failed on ``lock``.
- ``record`` at the top: the clone's ``runs/signoff.csv`` held the top's figures of Top routing 2; the record of Top routing 3, run 3 was committed after the clone was made.

The rest are the open items of the project, each in ``signoff/pending``::

    FAIL  electrical   slew/func/SS: 1 pins over; worst vector_repeater9334/A 0.3233 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.0019 ns (at least 0), hdr3_valid to u_partition3/hdr_valid;
                       1 of 19327 endpoints miss
    OPEN  ir           drop/VDD: 2.1781 % (at most 2.1); drop/VSS: 2.2113 % (at most 2.1)
    figures: die_area_um2=1.6633e+05 cell_area_um2=9222.1 power_mw=249.02
             setup_slack_ns=-0.0019 hold_slack_ns=0.008953

The top is not signed off, so no release run (``signoff run --release``) was made at either level. The commits after ``4fa7aef`` change documents and records, the target check's utilization window (which CI then passed), and one comment in the top's tree stage; they change no layout.
