Make signoff 8: release 1.0's own sign-off, by make signoff RELEASE=1.0
=======================================================================

``make signoff RELEASE=1.0`` ran from a fresh clone of commit ``adc063b`` with an empty build folder, on eight threads, beside make-signoff-7's release runs and DRC seeds and, at its end, CI. It rebuilt release 1.0's layouts, ran the sign-off command on release 1.0's configurations (``signoff/prs_partition.toml``, ``signoff/prs_cluster.toml``), and then the project's own checks on those layouts. All 22 steps passed, in 104 minutes (6,267 s). It is the first run of the ``RELEASE=1.0`` path since that path was added; make-signoff-3 (commit ``faaec7a``) ran the same steps as plain ``make signoff`` before the view corners checks existed.

The release layouts are the files that make-signoff-7 built on the way to the ECO: DEF, netlist and SPEF of both levels have the same sha256 (partition ``9c1a0c662609c5d3``, ``9e707f262429d6b3``, ``1bf62d9a0bbc95e8``; top ``ae7ebe7a2e725781``, ``247cc5e4d55a9594``, ``4906b0b2a817e4e1``).

.. list-table:: Steps, verdicts and wall times
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``partition_handoff``, ``cluster_handoff``
     - PASS
     - 510 s, 982 s
   * - ``signoff_partition``
     - PASS: SIGNOFF PASS prs_partition, 29 checks; not applicable: frozen, antenna, rebuilt, levels, faults (setup +1.9 ps at SS, hold +9.7 ps at FF, power 37.13 mW)
     - 607 s
   * - ``signoff_cluster``
     - PASS: SIGNOFF PASS prs_cluster, 30 checks; not applicable: frozen, antenna, rebuilt, faults (setup +9.2 ps at SS, hold +6.7 ps at FF, power 252.17 mW)
     - 2,593 s
   * - ``partition_floorplan``, ``partition_targets``, ``cluster_targets``
     - PASS
     - 6, 5, 2 s
   * - ``partition_scan_shift``, ``cluster_scan_shift``
     - PASS
     - 6, 4 s
   * - ``bist_netlist``, ``bist_cluster_netlist``
     - PASS
     - 9, 10 s
   * - ``fourstate``
     - PASS
     - 1 s
   * - ``flat_timing``
     - PASS: met in both modes at SS and FF
     - 91 s
   * - ``flat_skew``
     - PASS: skew 64.7 ps at SS and 57.2 ps at FF; the top's mean -4.4 ps and -2.5 ps from the flat mean
     - 36 s
   * - ``flat_ir``
     - PASS: 2.134% VDD, 2.172% VSS at 1.25 times the virus power (estimate)
     - 789 s
   * - ``flat_ir_reconcile``, ``hot_spots``, ``ir_maps``
     - PASS (hot spots: no bin over, worst 1.90 in u_partition3, estimate)
     - 485, 9, 7 s
   * - ``virus``
     - PASS
     - 114 s
   * - ``partition_view_corners``, ``cluster_view_corners``, ``view_corners_case``
     - PASS; the case fails as it must
     - 1, 0, 0 s

The figures are make-signoff-3's. The release bars and DRC seeds of release 1.0 were not run again here; they passed in make-signoff-3.
