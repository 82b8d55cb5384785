Runs
====

One row per run that reached a stage. Figures at SS with 5% derate and 30 ps uncertainty, ideal clocks before the tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - ``6ef8e19``
     - prs_partition
     - synthesis
     - +12.2
     - 0
     -
     -
     -
     -
     - first synthesis, 24,155 cells
   * - synth-1
     - ``6ef8e19``
     - prs_cluster
     - synthesis
     - +13.5
     - 0
     -
     -
     -
     -
     - 15,369 cells of its own
   * - place-1
     - ``277d0ec``
     - prs_partition
     - global placement
     - +36.5
     - 0
     -
     -
     -
     - 17,527 core
     - ``partition-placement-1.rst``
   * - lanes
     - ``c36ce1c``
     - prs_partition
     - synthesis
     - -16.5 to +29.5
     -
     -
     -
     -
     -
     - ``synthesis-lanes.rst``
   * - place-2
     - ``57015a2``
     - prs_partition
     - global placement
     - +66.0
     - 0
     -
     -
     -
     - 17,527 core, 50.8% used
     - five lanes, shifted windows; picture ``prs_partition-place.png``
   * - top-place-1
     - ``9ffc603``
     - prs_cluster
     - global placement
     - -799
     - -15,800
     -
     - 3,756 tracks (trial global route)
     -
     - 140,156 die
     - ``top-placement-1.rst``
