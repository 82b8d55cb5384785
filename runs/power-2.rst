Power 2: the power variant routed again, layout E, and the top with it
=====================================================================

This record follows Power 1. The partition was laid out by the power variant of the flow (``make finish LEVEL=prs_partition VARIANT=power``) from release 1.1's patched sources, each layout measured by the sign-off's own checks (``signoff run signoff/prs_partition_power.toml --only timing,power``) and classed by ``scripts/power_classes.py`` against release 1.1 (Power breakdown 1). Hot-spot ratios are ``scripts/hot_spots.py`` on the candidate partition with release 1.1's top layout and power (make-signoff-7) at 1.25 times the virus power. Power and hot spots rest on the SRAMs' typical-only views and are estimates. The layouts were built on working copies between commits ``3a7480c`` and the commit that adds this record; the flow as committed in ``c35d042`` and after it reproduces layout E's placement, tree and routing byte for byte (same DEF after ``6_finish`` before the finish's later steps were added, checked with ``md5sum``), and its finish steps are those named below.

Global routing of the variant
-----------------------------

Every placement with spare groups from ``d3a84d4``'s flow had ended global routing over capacity at the action column (611 to 684 nets across 426 to 472 tracks along x = 130.5 um, the tightest gcells 150 to 160% full at the column's north and south mouths), while release 1.1's own placement of the same netlist had 0 edges short there (496 tracks over 115%). The placer's routability mode changed nothing: ``-routability_driven`` gave a byte-equal placement, because the placer's own view of the routes kept the full capacity of each layer, under its aim of 1.0. With the routing layers and global routing's reserve of a fifth of each layer set before the first global placement, the placement changed and global routing ended with no edge short; that is the variant's placement since ``4e29c50``. Placement, tree and routing also differ with the thread count (the same scripts gave -57 ps after the tree at eight threads and -155 ps at four), so the partition is laid out at four threads whatever ``THREADS`` says.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - what changed
     - flow setup, hold (ps)
     - sign-off setup SS, hold FF (ps)
     - cell power (mW)
     - hot-spot ratio
   * - release 1.1
     - ECO 1 on release 1.0's layout (make-signoff-7)
     - 
     - +2.9, +9.7
     - 9.759
     - 1.90
   * - D (Power 1)
     - spare groups, SLVT port gates, recovery on extracted wires at the finish
     - +10.5, +8.8
     - +1.3, +7.8
     - 9.291
     - 2.17
   * - E
     - the routing reserve before placement; a tree slew aim of 50 ps (``tools/tree_settings.tcl``); markers mended before extraction
     - +14.9, +7.5
     - +21.1, +4.0 (with the finish steps below)
     - 8.880
     - 2.13
   * - E0
     - as E with the release tree's default slew aim
     - +1.6, +8.1
     - not run
     - not run
     - not run
   * - F
     - E with the clock gates whose enables come from one input port moved beside that port, and the finish's steps below; the flow's layout from the commit that adds this record
     - +4.0, +7.9 (functional, before the shift-mode step)
     - +11.4, +7.2
     - 8.960
     - 2.14
   * - P
     - E's flow with power-aware placement (vectorless activity, area worth 5% per 1% of power)
     - global route over capacity (668 nets across 472 tracks), twice
     - -
     - -
     - -

Layout E is the best: 8.880 mW of standard-cell power, 9.0% under release 1.1's 9.759, against the 10% asked (8.783 mW). It misses the goal by 0.097 mW. Its classes against release 1.1 (sign-off run of E, ``--only timing,power``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - layout D (mW)
     - layout E (mW)
     - E against 1.1
   * - logic
     - 3.675
     - 3.369
     - 3.110
     - -0.565
   * - repair buffers
     - 2.079
     - 1.808
     - 1.849
     - -0.229
   * - flops
     - 2.484
     - 2.429
     - 2.428
     - -0.056
   * - clock tree
     - 1.162
     - 1.288
     - 1.127
     - -0.034
   * - hold buffers
     - 0.148
     - 0.181
     - 0.161
     - +0.013
   * - port buffers
     - 0.155
     - 0.123
     - 0.119
     - -0.036
   * - spare cells
     - 0
     - 0.036
     - 0.028
     - +0.028
   * - clock gates, test trees
     - 0.055
     - 0.058
     - 0.058
     - +0.003
   * - standard cells
     - 9.759
     - 9.291
     - 8.880
     - -0.879

SLVT cells leak 0.033 mW in E (533 cells), LVT 0.015 (1,534), RVT 0.069 (32,461).

What each change gave, and why
------------------------------

- The tree's slew aim: on E's placement the default aim gave 556 tree buffers and the aim of 50 ps 412, and the registers' mean clock arrival at SS came to 375 ps against 411 in D. The clock tree class fell from D's 1.288 mW to 1.127, below release 1.1's 1.162. The default aim (E0) left the recovery's reroute struggling (30 passes, then 6 shorts that stopped extraction, mended since), and its finish ended at +1.6 ps.
- The recovery on extracted wires at the finish resized 4,116 cells (1,636 smaller, 2,390 to a higher threshold) and rerouted 8,618 nets; setup went from +44.0 to -21.7 ps and one repair round brought it back. The threshold pass then raised 2,517 cells to RVT and kept 2,056 for setup.
- Moving the port-enabled clock gates beside their ports (F) made the partition's setup arc on ``hdr_valid`` 5 to 11 ps more negative (rise -57.5 ps against E's -46.5; release 1.1's was -74.8), and with F's views the top's flow met ``hdr_valid`` into the east column, which it missed by 9.1 ps with E's. F's own layout came out 0.080 mW above E (8.960 mW, 8.2% under release 1.1). The top needs it, so F's flow is the variant's flow from the commit that adds this record, and E stays the best figure for power. F passes the sign-off's parasitics, electrical, slack, corners, constrained, exceptions, clocks, sdc and power checks (``--only timing,power``), with setup +11.4 ps at SS and hold +7.2 ps at FF, and ``make check-spares`` (29 groups, 319 spares, 0.95% of the cells, every logic cell within 22.7 um of a group); its picture is ``runs/prs_partition-power-spares.png``.
- Power-aware placement (P) cut the activity-weighted wire estimate by 7% at placement in Power 1's trial, but its placement failed global routing at the action column in both runs; it was not taken.
- ``-clone_clock_gates`` in the tree's options (so that port-enabled gates would drive smaller subtrees and be clocked later) changed nothing on E's placement: the same 412 buffers and the same slacks.
- What is left: logic and repair buffers are 5.0 of E's 8.9 mW, and their switching (3.7 mW) follows wire length; the recovery already leaves setup at its margin (+14.9 ps flow, 15 asked). D, E and F (with P tried beside them) are three different attempts, each with its cause; the goal stays open in ``signoff/pending`` at the flow's 8.959 mW (layout I), 0.176 mW over.

Sign-off findings on E and what the finish does about them
----------------------------------------------------------

- ``electrical`` failed on E's first finish: 365 ps of slew at SS on the SE pins of two clock gates (limit 320). Repair had split a branch off the test-mode tree toward gates 120 um away, and the flow's timing, with test_mode held by case analysis, read no slew there. The finish now lifts the case analysis on test_mode and scan_en on extracted wires and gives the driver of each pin over the limit that only then shows twice its drive (E: ``rebuffer2`` BUFx3 to BUFx6f), and reroutes its nets.
- ``slack`` then failed on hold in shift mode at FF by 1.0 ps, from ``scan_in[10]`` to the first flop of its chain. The routing stage buffers such ends to a 6 ps margin, but the finish's recovery reroutes after it. The finish now takes its functional figures and then repeats the shift-mode hold step (7 ends buffered on E). With both, the sign-off read setup +21.1 ps at SS and hold +4.0 ps, and passed parasitics, electrical, slack, corners, constrained, exceptions, clocks, sdc and power::

    PASS  electrical   13 of 13 items passed, 122 s
    PASS  slack        36 of 36 items passed, 122 s
    PASS  power        3 of 3 items passed, 333 s
    figures: power_mw=36.264 period_ns=1 setup_slack_ns=0.021092 hold_slack_ns=0.004019 timed_endpoints=29340

- ``make check-spares`` on E failed on one spare flop that a repair had made SDFHx2; the finish now gives each spare its planned cell back in the same round (2 on F, whose check passes).
- Hot spots: E's worst bin is 2.13 times the cluster mean and F's 2.14 (four bins over 2), in the same place as D's, the extractor's select buffers at partition (104, 55) um; P-2 stays open.
- On F the held-net step found the same test-mode branch (``rebuffer2``), whose SE pins the flow read at 330 ps under case analysis and 441 ps with it lifted; the step now acts where the lifted slew is over the limit and more than 5 ps above what the flow read, and the sign-off's ``electrical`` passes.

The top
-------

The top was laid out with E's views (``make finish LEVEL=prs_cluster VARIANT=power``, eight threads).

- With the tree as in release 1.1, the tree builder balanced the partitions' clock pins against the top's latest registers: the pins came 8 to 40 ps late against the target at the tree stage, which no delay cell can take back, and in flat timing at SS the top's mean stood 22 ps from the flat mean. The builder now reaches the pins 50 ps earlier than their mean latency asks and the delay cells make up the rest: the partitions' pins then spread by 4.6 ps and the top's mean stood +2.9 ps from the flat mean (within 5).
- Spare flops clocked after the tree from the nearest leaf that clocks top registers spread the top's registers from 531 to 992 ps (flat skew 461 ps against 100), because a leaf's wire to a far group is long. On the tree, with a flop in every third group, the flat skew read 62.7 ps and the top's mean -4.5 ps from the flat mean, both met, so they stay on the tree. Giving only groups within 10 um of a working register a flop did not make the tree shorter (the top's mean register at 872 ps against 889), so that was not taken. The tree's depth moves by up to 170 ps between placements of the same netlist (723 to 894 ps).
- With E's views the top's flow missed setup on the input ports ``hdr1_valid``, ``hdr3_valid`` and ``hdr5_valid`` into the partitions of the east column, by 9.1 ps at worst (16.9 with the spare flops off the tree). Against release 1.1's top (+19.6 ps on the same path) the partition's setup arc was 18.5 ps worse (-57.5 against -76.0 ps; the shallower tree clocks the port-enabled gate earlier against the pin) and the top's wire from the west edge's port to the partition's pin, 217 um, took four or five buffers and 129 to 152 ps against two and 106.
- With F's views (the gates beside their ports) the top's flow met those paths at 0.0 ps on one placement and missed them by 2.3 ps on another, and a repair-made SLVT flop left a scan link 6.1 ps under hold after the finish's swaps to SLVT for setup margin. Two further trials did not help in a way that could be told from the placement's own scatter: aiming the east column's partitions 5 ps later and the west column's 5 ps earlier (the tree stage put them at +8.7 to +10.3 and -1.1 to +0.9 ps against the top's mean, but the final hdr_valid paths read -3.0 to -4.1 ps), and taking SLVT swaps back under the hold margin rather than under 0 (no swap was taken back; hold read +6.3 ps on that placement). Neither was kept. The top's timing is open: its input paths into the east column have no margin left by construction, and each placement moves them by 5 to 10 ps.

Layout G and the finish's failures on it
----------------------------------------

Layout G is F with the enable of each port-enabled clock gate given a driver of its own at four times the drive, held through the repairs after, and a buffer for the driver's other loads. On F the window's input gate took its enable from an AND2x2 that also fed the ``hdr_ready`` logic, 14.4 fF in 46 ps with 84 ps of slew; the partition's own budget for ``hdr_valid`` left that path 29 ps to spare, so no repair sped it up. On G the view's setup on ``hdr_valid`` came to -75.5 ps against F's -57.5 and release 1.1's -74.8. G's run showed three faults of the finish, each now mended in the flow:

- The router's recovery at the finish resized 4,133 cells, left one end at -0.1 ps, and took the whole round back, so nothing was recovered and G drew 9.269 mW. The finish now tries the recovery again at a margin 5 and 10 ps larger when a round keeps nothing.
- The finish's functional figure read -19.7 ps on an output port while the same layout, loaded afresh with its constraints, read +16.0 ps. The held-net step had read the constraints again mid-session, which picks the port budgets' mean register anew from the wires at hand; it now sets the case analysis back by hand.
- The sign-off read hold in shift mode 1.9 ps short at SS from ``scan_in[20]`` to its first flop, which met at FF; the finish's shift-mode step now checks both corners.

G with the sign-off's ``--only timing,power``: setup +17.3 ps, hold -1.9 ps (the shift case above), electrical and the rest passing.

The top with G's views missed ``hdr1_valid`` by 11.0 ps: the partition's arc was now release 1.1's, but the top's 217 um from the port to the pin took five buffers and 147 ps, against 106 in release 1.1's top, and each placement of the top buffers that wire differently (106 to 152 ps in the layouts above). The top's own cells drew 29.989 mW in a trial with F's views (``signoff run signoff/prs_cluster_power.toml --only power``), against the goal of 29.976 (release 1.1's 29.388 and 2%).

Layout H
--------

Layout H is G's flow with the finish's three mends. The recovery kept nothing at 15 ps and was kept at 20 ps (8,171 nets routed again, setup -46.5 ps, mended by the repair round); the threshold pass raised 2,883 cells and kept 1,938; the shift-mode step buffered 2 ends. H drew 8.958 mW (``--only timing,power``: setup +13.5 ps, hold +4.2 ps, and ``check-spares`` passes), but its view's setup on ``hdr_valid`` was -61.2 ps against G's -75.5, since this time the enable's driver stood 70 um from its gate and the port's buffer went to RVT in the recovery. A trial that put the driver beside its gate and held the port's buffer gave -56.4 ps on its own layout, so it was not kept; the arc moves by 15 ps between layouts of the same flow.

The sign-off's ``electrical`` failed on H: four logic pins at 324 to 330 ps against 320. The threshold pass raises cells after the last repair, and an RVT driver is slower on its net. The finish's slew step now acts on every pin over the limit with the case analysis lifted, with the next stronger cell of the same function where no buffer of twice the drive exists.

The top with H's views (the working copy's top flow) read -35.4 ps on ``hdr1_valid`` and -23.1 ps on an output of partition 3 in its flow, so the top is further from closing than with F's views; see "The top" above.

Layout I: the flow as committed with this record
------------------------------------------------

Layout I is ``make finish LEVEL=prs_partition VARIANT=power`` with the flow of the commit that adds this paragraph (F with the enable drivers of the port-enabled gates split off, and the finish's mends above). Its placement, tree and routing equal H's; the finish kept the recovery at 20 ps, raised 2,883 cells to RVT, gave three drivers a stronger cell for slew (15 nets routed again), gave 2 spares their planned cells back and buffered 2 shift-mode hold ends.

- Sign-off, ``signoff run signoff/prs_partition_power.toml --only timing,power --out build/so_p_i``: parasitics, electrical, slack, corners, power, clocks, constrained, exceptions and sdc pass; setup +13.5 ps at SS, hold +4.2 ps::

    PASS  electrical   13 of 13 items passed, 98 s
    PASS  slack        36 of 36 items passed, 98 s
    PASS  power        3 of 3 items passed, 288 s
    figures: power_mw=36.343 period_ns=1 setup_slack_ns=0.013536 hold_slack_ns=0.004204 timed_endpoints=29340

- Standard-cell power 8.959 mW, 8.2% under release 1.1 (``scripts/power_classes.py``); the goal stays open at 0.176 mW over.
- ``make check-spares``: 29 groups, 319 spares, 0.95% of the cells, every logic cell within 22.7 um of a group, no wiring miss. Scan shift on I's final netlist: 24 of 24 chains with the 29 spare flops.
- The view's setup on ``hdr_valid``: -61.2 ps (rise).
- Not run on I: the sign-off's logic, function, layout and deck checks, views by corner, flat timing, skew and drop, hot spots, BIST, and the release bars.

The top laid out from I's views (``make finish LEVEL=prs_cluster VARIANT=power``, eight threads) read in its flow setup -23.7 ps on ``hdr3_valid``, -13.1 ps on an output of partition 1, and hold +4.5 ps. The top's timing is the first thing open for release 1.2.
