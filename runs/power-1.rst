Power 1: first layouts of release 1.2's partition
=================================================

The partition was laid out from synthesis by the power variant of the flow (``make finish LEVEL=prs_partition VARIANT=power``, 8 threads), from release 1.1's patched sources, and each routed layout was measured by the sign-off's own power check (``signoff run signoff/prs_partition_power.toml --only power``), then classed by ``scripts/power_classes.py`` against release 1.1 (Power breakdown 1). The hot-spot ratio is ``scripts/hot_spots.py`` on the candidate partition with release 1.1's top layout and power (make-signoff-7), at 1.25 times the virus power. The flow figures are its own extraction at the finish; the sign-off's timing was not run on these layouts. Power and hot spots rest on the SRAMs' typical-only views and are estimates. The layouts were built on a working copy between commits ``c5bdc33`` and ``d3a84d4``; the settings of each are named below.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - what changed
     - setup, hold (flow, ps)
     - cell power (mW)
     - worst hot-spot bin
   * - release 1.1
     - ECO 1 on release 1.0's layout (make-signoff-7)
     - +2.9, +9.7 (sign-off)
     - 9.759
     - 1.90
   * - A
     - release 1.0's flow on release 1.1's sources, no change
     - -46.9, +7.7
     - 9.683
     - 2.13
   * - B
     - the router's power recovery after setup repair on the tree, margin 40 ps
     - -41.8, +9.2
     - 9.651
     - 2.12
   * - C
     - B with 37 spare groups, the clock gates on port paths made SLVT
     - +17.3, +8.4
     - 9.668
     - 2.18
   * - D
     - C with power recovery on extracted wires at the finish (margin 15 ps), the changed nets routed again and a repair round
     - +10.5, +8.8
     - 9.291
     - 2.17

Layout D is the best so far, 4.8% under release 1.1 against the 10% asked (8.783 mW). Its classes against release 1.1:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - layout D (mW)
     - change
   * - logic
     - 3.675
     - 3.369
     - -0.307
   * - repair buffers
     - 2.079
     - 1.808
     - -0.271
   * - flops
     - 2.484
     - 2.429
     - -0.055
   * - clock tree
     - 1.162
     - 1.288
     - +0.126
   * - hold buffers
     - 0.148
     - 0.181
     - +0.033
   * - port buffers
     - 0.155
     - 0.123
     - -0.033
   * - spare cells
     - 0
     - 0.036
     - +0.036
   * - clock gates, test trees
     - 0.055
     - 0.058
     - +0.003
   * - standard cells
     - 9.759
     - 9.291
     - -0.468

SLVT cells leak 0.066 mW in D against 0.233 in release 1.1 (970 cells against 2,862).

What each change gave, and why
------------------------------

- A fresh layout of the same function misses setup by 47 ps on ``hdr_valid`` into the enable of the window's input clock gate. The tree put the gate's clock 157 ps after the root where release 1.0 had it at 206 ps, because the gate sits at the top of a 512-flop subtree of five levels, and the RVT gate's setup is 66 ps at SS with derate. The SLVT gate's is about 35, and with the five gates whose enables come from ports made SLVT, setup after the tree went from -46.8 to +40.0 ps on the same placement.
- The router's recovery after the tree gave 0.15 mW in logic (B), but the repairs on global routes and extracted wires gave most of it back. Recovery at the finish, where nothing repairs after it but one round, gave 0.58 mW in logic and repair buffers (D). It resized 3,064 cells (1,149 smaller, 1,789 to a higher threshold); routing the 7,094 changed nets again left setup at -82.1 ps, which the repair round brought to +10.5. The same recovery at global route changed no cell.
- The clock tree drew 1.15 to 1.29 mW over these layouts against 1.16 in release 1.1, with 475 to 557 buffers. The tree builder's result moves a lot with small changes: at the tree stage of C's placement, a leaf slew aim of 45, 50, 55 and 60 ps gave 569, 410, 480 and 387 buffers. No tree setting was taken into a layout yet.
- The hot bin of every fresh layout lies in partition (94, 45) to (114, 65) um, not in the context regions: in D it holds 0.227 mW of repair buffers (the select trees of the extractor's field multiplexers, up to BUFx16f), 0.163 mW of flops (0.136 of them the extractor's lane registers) and 0.06 mW of clock leaves. The cut has not reached it, so the ratio rose with the lower mean.

What failed
-----------

- Delay cells for hold (HB1xp67 to HB4xp67, RVT): with them the first global route asked for 8,036 to 9,238 tracks over capacity and ended congested at the action SRAMs' west edge, against 5,959 without them on the same placement, so they were taken out.
- Spare groups near the action SRAMs: with a group's cells 3 to 6 um from the SRAMs' pins, and groups in the rows under and over the action column, detailed routing ended with 67 and 100 markers there. Groups now keep out of a band from 12 um west of the action column to its east side.
- On one placement, timing-driven placement and repair moved three scan inputs onto the outputs of logic inverters, because under the functional case analysis a scan input is a don't-care, and the chain broke at the tree stage. The placement stage now puts such scan inputs back on the last flop's output.
- The flow as committed in ``d3a84d4`` places the groups by a covering search (28 to 33 groups) and raises thresholds after the recovery at the finish. Its global route ended congested at the action column in four runs (684 nets across 432 tracks there), also with a reserve of a fifth of each layer, so it has given no routed layout yet. Layout D's groups came from the earlier search (37 groups). The threshold pass alone, run on C's routed database, raised 4,684 of 6,555 LVT and SLVT cells to RVT in 99 s with setup unchanged at +17.3 ps.

Checks on layout D
------------------

``runs/prs_partition-power-spares.png`` shows D's placement with its 37 spare groups marked, and ``runs/prs_cluster-power-spares.png`` the trial top with its 120 (``scripts/spares_picture.py``).

- ``make check-spares``: 37 groups, 407 spares (1.19% of the cells), every logic cell within 21.3 um of a group, no wiring miss; ``make check-spares-case``: the three bad copies fail as they must.
- Scan shift through every chain of D's final netlist, with the chains traced from its database: 24 of 24 chains pass, the 37 spare flops among their 6,853 flops.
- The trial sign-off of D with its spares (``signoff run signoff/prs_partition_power.toml --only logic,timing,gatesim``, 7 minutes): all 14 checks pass, size, structure, equiv, crossings, rtl, parasitics, electrical, slack, corners, gatesim, clocks, constrained, exceptions and sdc, so the equivalence check takes the 37 spare flops that the synthesized netlist lacks. Setup at SS is +1.3 ps and hold at FF +7.8 ps at sign-off, against the flow's +10.5 and +8.8:

  ::

    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 23 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  gatesim      24 of 24 items passed, 150 s
    PASS  clocks       10 of 10 items passed, 410 s
    figures: synth_cells=24950 period_ns=1 setup_slack_ns=0.001342 hold_slack_ns=0.007775 timed_endpoints=29356
    SIGNOFF PARTIAL prs_partition-power (not signed off): 14 passed; not applicable: frozen; not run: lock, design, ...

- Not run on D: the sign-off's layout, deck and project checks, flat timing, flat skew and flat drop.

The top
-------

One trial top was laid out from synthesis with D's views (``make finish LEVEL=prs_cluster VARIANT=power``): 120 spare groups of 11 cells (1,360 cells with ties, 2.2% of the top's cells), which the top's long narrow channels need at a radius of 23 um, and 60 spare flops, which filled the core chains to 399 of 400. It routed with the flow's setup at -31.7 ps and hold at +3.3 ps. The top's groups are now smaller (six cells and a tie, a flop in every third) and have not been laid out.
