Hot spots 3: context-window regions sized by power per area, the fourth attempt
===============================================================================

Hot spots 2 left 14 bins over twice the flat mean, 12 of them inside partitions (2.01 to 2.35) over or beside the two context-window regions of 640 um2. This attempt first breaks down what draws the power in those 12 bins, then sizes the regions again and changes what stands around them. It was laid out on a copy of the partition flow and is not adopted: see the last section.

Cause
-----

The breakdown takes the sign-off power run and final layout of Partition route 2 (the inputs of the flat check in Hot spots 2), at 1.25 times the virus power, and shares each cell's power among the bins by area as the check does. Cells are sorted by their place in the netlist: window registers (``u_window_buffer.g_context``, the clock gate included), byte multiplexers (the level right ahead of their D pins), shift logic (the next level, where it feeds both windows), the extractor's lane registers and their field logic, clock tree buffers, hold buffers, other buffers and inverters (mostly ``rebuffer`` cells of the repairs), and the rest. The 12 bins fall into three groups, with the mean power of one bin in mW (the limit was 0.64 mW):

.. list-table:: Power of a bin over the limit, Partition route 2
   :header-rows: 1

   * - cells
     - over a region (7 bins)
     - extractor lanes (3 bins)
     - east of region 0 (2 bins)
   * - window registers
     - 0.250
     - 0
     - 0.066
   * - byte multiplexers
     - 0.064
     - 0
     - 0.029
   * - shift logic
     - 0.076
     - 0
     - 0.005
   * - lane registers and field logic
     - 0
     - 0.187
     - 0
   * - clock tree buffers
     - 0.063
     - 0.063
     - 0.028
   * - other buffers and inverters
     - 0.155
     - 0.355
     - 0.173
   * - other registers
     - 0.020
     - 0.039
     - 0.056
   * - other logic
     - 0.071
     - 0.034
     - 0.325
   * - whole bin (ratio)
     - 0.699 (2.01 to 2.35)
     - 0.679 (2.06 to 2.21)
     - 0.682 (2.12, 2.13)

Over all 12 bins the window registers draw 23% of the power, the byte multiplexers and the shift logic 6% each, the clock buffers 8%, and the other buffers and inverters 30%. Hold buffers draw 0.1%. The buffers in these bins mostly drive byte multiplexers (0.40 mW) and the logic ahead of them (0.85 mW).

Inside a region the windows sat at 1.0 to 2.2 times the mean, near what the sizing of 640 um2 gave. The bins went over because of the rows just outside the fences. In 2 um strips across region 0 (x = 12 to 60 um), the rows along the south and north fence edges read 2.9 to 4.2 and 3.5 times the mean, and those of region 1 read 4.7 and 3.5. A cell that is not in a region's group may not stand inside it, so the placer's repair buffers, the clock leaves and the gates that drive the windows, whose best place is among their loads, were legalized onto the nearest free rows, the fence edges. Of the power in those strips, 1.24 mW came from cells that placement had added or kept and 0.51 mW from the clock tree stage. A 20 um bin that covered 13 um of region and the edge rows beside it read 2.0 to 2.35.

Fix
---

- Each region is 1,260 um2 (63 x 20 um from x = 12 um, still centred at 30% and 70% of the core height), the figure of the design review (DR-21). A window's registers and byte multiplexers draw up to 0.88 mW, and their drivers about 0.3 mW more, so at 1.5 times the flat mean a window needs about 1,000 um2, and the rest is room for the drivers. The gap between the regions, where the shared shift logic stands, narrows from 26.7 to 20.1 um.
- A region's own cells are padded nine sites each side, to 41% of its area, so that at the placer's target density of 0.5 they spread over most of it.
- A cell that is not sequential and whose outputs mainly drive one window's group joins that group, before the incremental placement and the legalization of the placement stage, after the clock tree and after the hold repair. Up to four passes follow a buffer tree to its root. Placement added 601 and 308 cells to the groups, and the tree stage 63 and 97, the window leaves among them, which keep their padding of four sites.
- The shift logic that feeds both windows is padded four sites each side three levels ahead of their registers, not two (2,187 cells with the lane logic, against 1,382).
- A repair of the tree stage put a clock inverter (``CKINVDCx20``) on a scan link, which the floorplan check did not follow, so the check read 6,520 of 6,804 flops stitched on one final layout. It now follows clock inverters as inverters (this change alone is adopted). On the final layout of Partition route 2 it still reads 6,804.

Results
-------

Each new layout below was run from the floorplan to the finish, its final layout through the sign-off power check (``--only power``) and its slack and electrical checks (``--only slack,electrical``), and the flat check then took that power run with the top's layout and power of Top routing 3, run 3, unchanged. The last row is layout D::

    cells             816292 standard cells, 109.8 mW on 131722 um2 of rows
    average           0.83 W/mm2
    worst      (200, 80) to (220, 100) um, ratio 2.61, 0.480 mW on 221 um2, top's own area
    over       (420, 120) to (440, 140) um, ratio 2.13, 0.702 mW on 397 um2, top's own area
    over       (100, 180) to (120, 200) um, ratio 2.14, 0.712 mW on 400 um2, u_partition2, (104.0, 55.3) um in the partition
    over       (100, 300) to (120, 320) um, ratio 2.24, 0.748 mW on 400 um2, u_partition4, (104.0, 62.6) um in the partition
    FAIL 4 bins above 2 times the average density

.. list-table::
   :header-rows: 1

   * - layout
     - worst bin in a partition
     - worst bin anywhere
     - bins over 2 (in partitions)
     - sign-off setup, hold
   * - regions of 640 um2 (Hot spots 2, run 3)
     - 2.35
     - 2.66
     - 14 (12)
     - +25.2 ps, +6.2 ps
   * - B: regions of 1,260 um2 with their drivers, shift logic padded two levels deep
     - 2.18
     - 2.55
     - 7 (5)
     - +9.3 ps, +4.5 ps
   * - C: as B, shift logic padded three levels deep, region cells eight sites
     - 1.95
     - 2.53
     - 2 (0)
     - +4.5 ps, +5.4 ps, slew failed
   * - D: as C, region cells nine sites
     - 2.24
     - 2.61
     - 4 (2)
     - +18.6 ps, +8.2 ps

Layout C cleared every partition bin, but one scan enable pin (``u_engine.key[4]``, SE) read 0.370 ns against the 0.32 ns slew limit, and the flow's setup at SS missed by 1.2 ps. A fifth, with the shift logic padded five sites, missed setup by 19.8 ps in the flow and was stopped there. In all of them the worst setup path is ``hdr_valid`` to the enable of the window buffer's input clock gate, which is timed from the mean register arrival to the gate's early clock, and moved between -19.8 and +11.8 ps with the tree.

With the regions alone the five partition bins left over covered the gap between the two regions and the rows east of it (partition x = 21 to 94 um, y = 33 to 65 um). They held other buffers and inverters (39%), other logic (38%) and shift logic (10%), and about half of those cells fed both windows within six levels. Padding the third level cleared them. On layout D the two bins left over lie east of the gap, over the extractor's lane registers (partition x = 94 to 114 um, y = 45 to 73 um):

.. list-table:: Power of the two bins over the limit on layout D, mW
   :header-rows: 1

   * - cells
     - u_partition2 (2.14)
     - u_partition4 (2.24)
   * - lane registers and field logic
     - 0.162
     - 0.125
   * - clock tree buffers
     - 0.076
     - 0.097
   * - other buffers and inverters
     - 0.372
     - 0.395
   * - other registers
     - 0.065
     - 0.084
   * - other logic
     - 0.036
     - 0.044
   * - whole bin
     - 0.712
     - 0.748

Inside the regions the rows read 1.0 to 1.4 times the mean on layout B, and the fence edges 2.1 to 3.0 in 2 um strips. The two top bins are those of Hot spots 2. The bin at (200, 80) um takes in 6.7 um of the east edge of ``u_partition0``, so its power moves a little with the partition's layout.

.. list-table:: Partition flow figures
   :header-rows: 1

   * - figure
     - Partition route 2
     - B
     - D
   * - setup at SS, flow finish
     - +23.5 ps
     - +7.0 ps
     - +11.8 ps
   * - hold at FF, flow finish
     - +9.0 ps
     - +7.5 ps
     - +9.0 ps
   * - utilization, placed and final
     - 44.8%, 47.2%
     - 45.0%, 47.6%
     - 45.0%, 47.6%
   * - standard cells, placed and final
     - 27,312, 32,010
     - 27,858, 32,939
     - 27,898, 32,888
   * - clock tree levels and buffers
     - 9, 466
     - 10, 410
     - 10, 516
   * - hold buffers at the tree stage, functional and shift mode
     - 2,045, 109
     - 2,499, 434
     - 2,554, 131
   * - partition power, sign-off power check
     - 36.6 mW
     - 37.1 mW
     - 37.2 mW

The sign-off's slack and electrical checks pass on layouts B and D. The floorplan and target checks pass on their placed and final layouts.

A first estimate of layout B gave 1.79 for the worst partition bin. It took each cell's power by name from the older power run, and the repairs reuse names such as ``rebuffer`` for other cells, so it read low. The flat check on B's own power run gave 2.18.

Not checked
-----------

No whole sign-off was run. The power, slack and electrical checks ran alone, so the partition's drop, DRC, LVS, equivalence and scan shift on these layouts are unchecked. The top was not laid out again: the flat check places the new partition into the top's partition instances of Top routing 3, run 3, whose own power and layout are reused. The breakdown's sorting of cells is the project's own, made for this record, and it is not a committed check. All figures rest on the SRAMs' stated currents and typical-only views, so they are estimates.

Not adopted
-----------

Layout D leaves 4 bins over the limit, so the hot-spot check still fails, and its setup margin at sign-off is 18.6 ps against the 25.2 ps of Partition route 2. Taking it would have meant laying out and closing the top again around the new partition views while the top's own closure (Top routing 4) was under way. The partition of the signed figures stays that of Partition route 2, and the check stays open in ``signoff/pending`` with the figure of the signed layouts. The next attempt starts from layout D: pad the repair buffers over the extractor's lane registers, and spread the top's channel and passing-bus repeaters, which hold the two top bins.
