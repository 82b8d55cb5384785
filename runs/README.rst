Runs
====

One row per run that reached a stage. Figures at SS with 5% derate and 30 ps uncertainty, ideal clocks before the tree; hold at FF. Sign-off rows give the sign-off command's own figures.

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
   * - partition-route-1, run 1
     - ``b720dd2``
     - prs_partition
     - sign-off, whole
     - -13.1
     - -26.2
     - +6.5
     - 298 (global route, before repair)
     - 1
     - 17,677 die
     - ``partition-route-1.rst``
   * - partition-route-1, run 2
     - ``befd243``
     - prs_partition
     - sign-off, whole
     - +45.5
     - 0
     - +7.3
     - 0
     - 0
     - 17,677 die
     - two slew pins over
   * - partition-route-1, run 4
     - ``60d147c``
     - prs_partition
     - sign-off, whole
     - +11.9
     - 0
     - -4.0 (shift)
     - 0
     - 0
     - 18,789 die, 191.7 x 98.0
     - shift-mode hold
   * - partition-route-1, run 5
     - ``cec31c2``
     - prs_partition
     - sign-off, whole: PASS
     - +24.9
     - 0
     - +9.3
     - 0
     - 0
     - 18,789 die, 5,385 cells, 51.9% used
     - picture ``prs_partition-final.png``
   * - partition-route-1, run 6
     - ``278beab``
     - prs_partition
     - sign-off, whole: PASS
     - +34.5
     - 0
     - +9.5
     - 0
     - 0
     - 18,789 die, 5,342 cells, 51.6% used
     - scan outputs buffered at their ports
   * - top-route-1
     - ``49e8647``
     - prs_cluster
     - sign-off, whole
     - -74.9
     - about -1,000
     - +6.8
     - 10 tracks (global route)
     - 0
     - 148,060 die, 9,136 top cells
     - ``top-route-1.rst``; picture ``prs_cluster-final.png``
   * - hot-spots-1
     - ``cec31c2``
     - both, flat
     - hot-spot check
     -
     -
     -
     -
     -
     - worst bin 3.09 of the mean
     - ``hot-spots-1.rst``
   * - top-route-2
     - ``7bd7586``
     - prs_cluster
     - sign-off, whole
     - -44.0
     - -139.8
     - +5.2
     - 18 tracks (global route)
     - 0
     - 148,060 die, 9,085 top cells, 82.6% used
     - ``top-route-2.rst``; picture ``prs_cluster-final.png``
   * - partition-route-2, trial without regions
     - ``8861e90`` without the regions
     - prs_partition
     - routed, flow figures
     - +53.5
     - 0
     - +7.0
     - 0
     - 0
     - 20,209 die, 48.1% used
     - hot-spot estimate 4.41; ``partition-route-2.rst``
   * - partition-route-2, trial at a 20 ps skew bound
     - ``8861e90`` at 20 ps
     - prs_partition
     - routed, flow figures
     - -10.1
     - -10.1
     - +8.2
     - 0
     - 0
     - 20,209 die, 48.8% used
     - 6,143 hold buffers at the tree; hot-spot estimate 2.95
   * - partition-route-2
     - ``8861e90``
     - prs_partition
     - sign-off, whole: PASS
     - +25.2
     - 0
     - +6.2
     - 0
     - 0
     - 20,209 die, 5,188 cells, 47.2% used
     - ``partition-route-2.rst``
   * - top-ir-1
     - ``7bd7586``
     - prs_cluster, and both levels flat
     - static drop by layer; flat model reconciled with the sign-off
     -
     -
     -
     -
     -
     -
     - ``top-ir-1.rst``; the top's 2.55% and 2.57% are each partition's current drawn on its middle row; flat 2.17% and 2.28% at 1.25 times the power
   * - top-route-3, run 1
     - ``e8c51c1``
     - prs_cluster
     - sign-off, whole
     - -12.6
     - -20.5
     - not read
     - 1 track (global route)
     - 0
     - 166,330 die
     - ``top-route-3.rst``
   * - top-route-3, run 2
     - ``b06e409``
     - prs_cluster
     - sign-off, whole
     - -2.6
     - -7.5
     - +6.2
     - 5 tracks (global route)
     - 0
     - 166,330 die, 1 slew pin over
     - ``top-route-3.rst``
   * - top-route-3, run 3
     - ``66a7512``
     - prs_cluster
     - sign-off, whole
     - -1.9
     - -1.9
     - +9.0
     - 5 tracks (global route)
     - 0
     - 166,330 die, 9,222 top cells, 1 slew pin over
     - ``top-route-3.rst``; pictures ``prs_cluster-final.png``, ``prs_cluster-units.png``
   * - flat-ir, top-route-3 run 3
     - ``66a7512``
     - both, flat
     - flat drop and its check against the top's sign-off model
     -
     -
     -
     -
     -
     - 2.23% VDD, 2.27% VSS at 1.25 times the virus power; the top alone as the sign-off loads it 2.178% and 2.211% against its 2.1781% and 2.2113%
     - pictures ``ir-VDD.png``, ``ir-VSS.png`` (``make ir-maps``)
   * - hot-spots-2
     - ``66a7512``
     - both, flat
     - hot-spot check
     -
     -
     -
     -
     -
     - worst bin 2.66 of the mean, 14 bins over (run 3)
     - ``hot-spots-2.rst``
   * - make-signoff-1
     - ``4fa7aef``
     - both, from a clean checkout
     - ``make signoff``, 79 minutes
     - -1.9 (top)
     - -1.9 (top)
     - +9.0 (top)
     - 5 tracks (global route)
     - 0
     - 20,209 and 166,330 die
     - ``make-signoff-1.rst``: 14 steps pass, 5 fail
   * - top-route-3, run 4
     - this record's commit
     - prs_cluster
     - sign-off, whole: OPEN, 28 pass
     - -1.9
     - -1.9
     - not read
     - 5 tracks (global route)
     - 0
     - 166,330 die, no slew pin over
     - ``top-route-3.rst``
   * - top-route-4, run 1
     - working tree before ``9df5c23``
     - prs_cluster
     - sign-off, slack, electrical, power and drop
     - +6.0
     - 0
     - +9.5
     - 1 track (global route)
     - 0
     - 23 slew pins over, 1 port unbuffered; drop 1.66% VDD, 2.02% VSS
     - ``top-route-4.rst``
   * - top-route-4, run 2
     - working tree before ``9df5c23``
     - prs_cluster
     - sign-off, slack, electrical, power and drop
     - -40.8
     - -506.3
     - +4.6 (flow)
     - 0
     - 0
     - electrical passes; drop 1.66% VDD, 1.78% VSS
     - ``top-route-4.rst``
   * - top-route-4, run 3
     - working tree before ``9df5c23``
     - prs_cluster
     - sign-off, slack and electrical
     - -8.4
     - -11.8
     - +6.3 (flow)
     - 0
     - 0
     - electrical passes
     - ``top-route-4.rst``
   * - top-route-4, run 4
     - working tree before ``9df5c23``
     - prs_cluster
     - sign-off, slack and electrical
     - -1.8
     - -3.1
     - +7.3 (flow)
     - 1 track (global route)
     - 0
     - flat FF hold -7.4 ps at 348 vector outputs
     - ``top-route-4.rst``
   * - top-route-4, run 5
     - ``9df5c23``
     - prs_cluster
     - sign-off, slack and electrical
     - -1.8
     - -3.1
     - +5.6 (flow)
     - 1 track (global route)
     - 0
     - 29 cells moved to SLVT
     - ``top-route-4.rst``
   * - top-route-4, run 6
     - working tree after ``9df5c23``
     - prs_cluster
     - finish
     - +3.2 (flow)
     - -
     - +5.6 (flow)
     - 1 track (global route)
     - 0
     - same figures as run 5; dropped
     - ``top-route-4.rst``
   * - top-route-4, run 7
     - ``d52e944``
     - prs_cluster
     - sign-off, whole: FAIL on record, slack open, 28 pass
     - -1.5
     - -1.5
     - +2.3
     - 1 track (global route)
     - 0
     - 166,330 die, 9,517 top cells; drop 1.66% VDD, 1.78% VSS; record renewed in ``ede13e1``
     - ``top-route-4.rst``; pictures ``prs_cluster-final.png``, ``prs_cluster-units.png``
   * - hot-spots-3
     - trial copy of the partition flow
     - both, flat
     - partition to finish, sign-off power, slack and electrical, hot-spot check
     - +18.6 (partition)
     - -
     - +8.2 (partition)
     - -
     - -
     - 4 bins over, worst 2.24 in a partition (layout D); not adopted
     - ``hot-spots-3.rst``
   * - hot-spots, top-route-4 run 7
     - ``ede13e1``
     - both, flat
     - hot-spot check
     - -
     - -
     - -
     - -
     - -
     - 14 bins over, worst 2.47 in the top's vertical channel, 2.35 in a partition
     - ``top-route-4.rst``
   * - flat-ir, top-route-4 run 7
     - ``ede13e1``
     - both, flat
     - flat drop and its check against the top's sign-off model
     - -
     - -
     - -
     - -
     - -
     - 2.11% VDD, 2.15% VSS at 1.25 times the virus power; the top alone as the sign-off loads it 1.657% and 1.776% against its 1.6568% and 1.7757%
     - pictures ``ir-VDD.png``, ``ir-VSS.png`` (``make ir-maps``)
   * - top-route-4, run 8
     - ``e3f662d``
     - prs_cluster
     - sign-off, whole: FAIL on record alone, 29 pass
     - +2.2
     - 0
     - +7.0
     - 5 tracks (global route)
     - 0
     - 166,330 die, 60,907 top cells (9,040 um2); drop 1.65% VDD, 1.77% VSS; record renewed in ``2a2cb89``
     - ``top-route-4.rst``; pictures ``prs_cluster-final.png``, ``prs_cluster-units.png``
   * - make-signoff-2
     - ``ede13e1``
     - both, from a clean checkout
     - ``make signoff``, 93 minutes
     - -1.5 (top)
     - -1.5 (top)
     - +2.3 (top)
     - 1 track (global route)
     - 0
     - the layout of top-route-4 run 7 to the same file
     - ``make-signoff-2.rst``: 16 steps pass, 3 fail
   * - flat-ir and hot-spots, top-route-4 run 8
     - ``e3f662d``
     - both, flat
     - flat drop, hot-spot check
     - -
     - -
     - -
     - -
     - -
     - 2.11% VDD, 2.15% VSS at 1.25 times the virus power; 15 bins over, worst 2.54
     - pictures ``ir-VDD.png``, ``ir-VSS.png`` (``make ir-maps``)
   * - top-route-4, run 8, after the record
     - ``2a2cb89``
     - prs_cluster
     - sign-off, whole: SIGNOFF PASS, 30 checks
     - +2.2
     - 0
     - +7.0
     - 5 tracks (global route)
     - 0
     - the layout of run 8 with its cell area recorded (9,040 um2)
     - ``top-route-4.rst``
   * - top-route-4, run 9
     - ``6bb83eb``
     - prs_cluster
     - sign-off, whole: SIGNOFF PASS, 30 checks
     - +3.8
     - 0
     - +5.7
     - 2 tracks (global route)
     - 0
     - 59,803 top cells (8,981 um2); power 248.11 mW
     - ``top-route-4.rst``
   * - flat checks, top-route-4 run 9
     - ``6bb83eb``
     - both, flat
     - flat timing, skew, drop, hot spots
     - -
     - -
     - -
     - -
     - -
     - timing met in both modes at SS and FF; top mean -0.3 / -3.0 ps; 2.114% VDD, 2.150% VSS; 16 hot-spot bins over, worst 2.44
     - ``top-route-4.rst``
   * - hot-spots-4 (partition)
     - ``2fbbd5f``
     - prs_partition
     - sign-off, slack, electrical and power, then whole
     - +1.9
     - 0
     - +9.7
     - 6,069 tracks (global route, as before)
     - 0 (whole run on a stale GDS failed DRC and LVS; LVS passes on the new GDS)
     - 5,331 um2 of cells, 37.13 mW
     - ``hot-spots-4.rst``
   * - top-route-4, run 10 (hot-spots-4)
     - ``a1ead05``
     - prs_cluster
     - sign-off slack, electrical and power
     - +9.2
     - 0
     - +6.7
     - 3 tracks (global route)
     - -
     - 9,378 um2 of cells; flat hot spots none over, worst 1.90; flat timing met; top mean -4.4 / -2.5 ps
     - ``hot-spots-4.rst``, ``top-route-4.rst``
   * - make-signoff-3 (release run)
     - ``faaec7a``
     - both, from a clean checkout
     - ``make signoff``, 87 minutes, then ``signoff run --release`` at each level
     - +1.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - 3 tracks (top, global route)
     - 0
     - 19 steps pass; both levels SIGNOFF PASS, also with ``--release``; the layouts of hot-spots-4 and top-route-4 run 10
     - ``make-signoff-3.rst``; pictures ``prs_*-final.png``, ``prs_cluster-units.png``, ``ir-VDD.png``, ``ir-VSS.png``
   * - eco-1 (working build)
     - ``ef428ab``
     - prs_partition ECO on the release layout; top kept
     - ECO stage, whole sign-off at both levels
     - +2.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - none (incremental route of the touched nets)
     - 0
     - 57 cells added, 6 removed, 0 moved, 209 nets rerouted; partition SIGNOFF PASS, top OPEN on the frozen check alone (tool)
     - ``eco-1.rst``; picture ``prs_partition-state_limit.png``
   * - make-signoff-4 (release 1.1 run)
     - ``80a4d36``
     - both, from a clean checkout
     - ``make signoff`` (release 1.0 layouts, ECO 1, its sign-off and own checks); ``--release`` and DRC seeds on the first clean run's build
     - +2.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - 3 tracks (top, global route, release 1.0's)
     - 0
     - 22 steps pass; partition SIGNOFF PASS (also with ``--release``), top SIGNOFF OPEN on the frozen check alone (tool); flat timing met, skew 64.7 / 57.2 ps, flat drop 2.13% / 2.17%, hot spots worst 1.90
     - ``make-signoff-4.rst``
   * - make-signoff-5 (release 1.1 run, new machine)
     - ``d1e3bc3``
     - both, from a clean checkout
     - ``make signoff`` with signoff 1.6d; ``--release`` and the bad-input targets on its build
     - +2.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - 3 tracks (top, global route, release 1.0's)
     - 0
     - 22 steps pass in 59 min; the same layout files and figures as make-signoff-4; partition SIGNOFF PASS (also with ``--release``), top SIGNOFF OPEN on the frozen check alone (tool)
     - ``make-signoff-5.rst``
   * - make-signoff-6 (release 1.1 run)
     - ``90578c3``
     - both, from a clean checkout
     - ``make signoff`` with the view corners check
     - +2.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - 3 tracks (top, global route, release 1.0's)
     - 0
     - 25 steps pass in 68 min; the same layout files and figures as make-signoff-5; partition SIGNOFF PASS, top SIGNOFF OPEN on the frozen check alone (tool)
     - ``make-signoff-6.rst``
   * - make-signoff-7 (release 1.1 run)
     - ``adc063b``
     - both, from a clean checkout
     - ``make signoff``, the top's ECO configuration without a frozen table; ``--release`` and DRC seeds 2 and 3 at both levels on its build
     - +2.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - 3 tracks (top, global route, release 1.0's)
     - 0
     - 25 steps pass in 73 min; the same layout files and figures as make-signoff-6; both levels SIGNOFF PASS, also with ``--release``
     - ``make-signoff-7.rst``
   * - make-signoff-8 (release 1.0's sign-off)
     - ``adc063b``
     - both, from a clean checkout
     - ``make signoff RELEASE=1.0``
     - +1.9 (partition), +9.2 (top)
     - 0
     - +9.7 (partition), +6.7 (top)
     - 3 tracks (top, global route)
     - 0
     - 22 steps pass in 104 min; both levels SIGNOFF PASS on release 1.0's layouts, with make-signoff-3's figures
     - ``make-signoff-8.rst``
