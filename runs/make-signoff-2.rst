make signoff 2: both levels from a clean checkout of Top routing 4, run 7
=========================================================================

``make signoff`` ran from a fresh clone of commit ``ede13e1`` with an empty build folder, on eight threads, beside other work on the machine. It took 92 minutes 57 seconds (5,577 s) and rebuilt both levels to GDS with their hand-off views, ran the sign-off command whole at each level, and then the project's own checks on the final layouts. The layouts came out the same as the working build's: the top's final DEF is the same file as that of Top routing 4, run 7, and every figure below equals that run's.

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``partition_handoff``: partition to GDS, views, netlist, SPEF, SDC
     - PASS
     - 195 s
   * - ``cluster_handoff``: top to GDS, views, netlist, SPEF, SDC
     - PASS
     - 839 s
   * - ``signoff_partition``
     - PASS: SIGNOFF PASS, 28 checks
     - 760 s
   * - ``signoff_cluster``
     - PASS as a step: SIGNOFF OPEN, every check passes but ``slack``, open at -1.5 ps (``core_rst_n`` to ``hdr5_ready``)
     - 1,679 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS
     - 6, 7, 2 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS
     - 7, 5 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS
     - 16, 20 s
   * - ``fourstate``
     - PASS
     - under 1 s
   * - ``flat_timing``
     - FAIL: shift FF hold -3.6 ps at 3 scan inputs into two partitions; func met at SS and FF, shift met at SS
     - 115 s
   * - ``flat_skew``
     - FAIL: skew met, the top's mean -0.2 ps at SS and -10.8 ps at FF from the flat mean
     - 55 s
   * - ``flat_ir``
     - PASS: 2.115% VDD, 2.151% VSS at 1.25 times the virus power (estimate)
     - 1,088 s
   * - ``flat_ir_reconcile``
     - PASS: the top alone 1.657% and 1.776%, the sign-off's 1.6568% and 1.7757%
     - 587 s
   * - ``hot_spots``
     - FAIL: 14 bins over twice the mean, worst 2.47 (estimate)
     - 13 s
   * - ``ir_maps``, ``virus``
     - PASS
     - 8, 175 s

The run ends ``16 passed, 3 failed``. The three failures are the project's own checks listed open in ``signoff/pending``. Unlike the first clean run, the lock, levels and record checks passed: the copy of the locked limits beside the clone was current, and the recorded figures were renewed before the commit.

The commit after it (``e3f662d``, Top routing 4, run 8) moves the core reset synchronizer and changes the top's layout, so this run does not stand for that commit. Run 8 was signed off in the working build only (``runs/top-route-4.rst``). No clean run of ``e3f662d`` was made in this session.
