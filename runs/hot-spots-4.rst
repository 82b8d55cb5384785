Hot spots 4: the regions of 1,260 um2 adopted and the top's bus repeaters spread, the fifth attempt
====================================================================================================

Hot spots 3 left 4 bins over twice the flat mean power density on its last trial layout (D), and Top routing 4, run 8 read 15 on the signed layouts (13 in partitions, worst 2.37; 2 in the top's own area, 2.54 and 2.19). This attempt takes the partition of layout C of Hot spots 3, which had cleared every partition bin, mends the one electrical miss that had kept it out, and spreads the two groups of top repeaters that made the top's bins. It is adopted (commits ``2fbbd5f``, ``a1ead05``, ``9b6bed5``, ``faaec7a``).

Cause of the top's two bins
---------------------------

The cells of each bin were listed from the final layout and the sign-off power run of Top routing 4, run 8 (``build/so_cluster_full``), at 1.25 times the virus power, each cell counted in the bin of its origin. This listing was made for this record with a script that is not committed.

.. list-table:: The top's bins over the limit, run 8
   :header-rows: 1

   * - bin (um)
     - ratio
     - cells that draw most of it
   * - (200, 80) to (220, 100), vertical channel, 221 um2 of rows
     - 2.54
     - 99 repair buffers ``BUFx24_ASAP7_75t_SL`` (0.216 mW), 212 vector repeaters ``BUFx16f`` (0.073 mW), 44 repair buffers ``BUFx16f`` (0.065 mW), of 0.404 mW
   * - (420, 120) to (440, 140), east strip at the lower horizontal channel
     - 2.19
     - 23 passing repeaters ``BUFx16f`` (0.238 mW), between x = 420.9 and 432.5 um at y = 128.2 to 129.6 um, of 0.540 mW counted so
     
The placement stage put every channel repeater of a west-column partition's vector at one height, halfway between the partition's pins and the merge registers that its bits feed, and the tree stage's repair put its buffers right behind each repeater (inserted as ``BUFx8_ASAP7_75t_R`` there and sized up to ``BUFx24`` at the route stage). The passing bus repeats at the height of each horizontal channel, and the bits whose pins lie over the east strip repeat there among the merge's cells.

Changes
-------

- Partition: the context-window regions of 1,260 um2 with their drivers joined to them, the shift logic padded three levels deep (Hot spots 3), and the region cells padded eight sites, as on layout C. Layout C's one sign-off miss was a scan enable leaf (``u_engine.key[4]``, SE) at 0.370 ns against 0.32: the tree stage repaired limits with the scan enable held by case analysis, where the timer sees no slew, and the spread windows lengthened that leaf. The tree stage now repairs the scan enable and test mode trees with their ports free, and holds them again after.
- Top: a west-column partition's channel vector repeaters spread in the order of its pins over the middle half of the climb from its pins to its loads (``vector_climb_spread`` 0.5). Each wire keeps its length. The passing repeaters of bits over the east strip, which cross no partition, spread in pin order over 80 um about each channel's height (``pass_strip_spread``).

Results
-------

The partition was laid out from the floorplan on a copy of the flow, and the top around its views. Sign-off figures are from ``--only slack,electrical,power`` at each level, and the partition's from its whole run as well.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - flow setup, hold at finish
     - -3.6 ps, +10.2 ps
     - +10.5 ps, +7.8 ps
   * - sign-off setup (SS), hold (FF)
     - +1.9 ps, +9.7 ps
     - +9.2 ps, +6.7 ps
   * - electrical
     - pass
     - pass
   * - utilization placed, final; cell area at sign-off
     - 45%, 47%; 5,330.9 um2 (5,187.6 before)
     - -; 9,378.4 um2 (8,980.9 in run 9)
   * - clock
     - tree of 10 levels; mean register arrival behind ``BUFx4_ASAP7_75t_R`` 412.7 ps at SS (361.6 before)
     - partitions aimed 5 ps after the top's mean: +3.9 to +6.7 ps at the tree stage
   * - global route overflow
     - 6,069 tracks on the last pass (7,940 on Partition route 2); 0 DRC after detailed routing
     - 3 tracks
   * - power at sign-off
     - 37.13 mW (36.64 before)
     - -

The flat hot-spot check on both levels' layouts and sign-off power runs::

    cells             820185 standard cells, 109.8 mW on 131722 um2 of rows
    average           0.83 W/mm2
    worst      (280, 160) to (300, 180) um, ratio 1.90, 0.634 mW on 400 um2, u_partition3, (71.4, 35.3) um in the partition
    PASS no bin above 2 times the average density

With the new partition under the top of run 8 the check read 2 bins over, both the top's (2.39 and 2.11), so each level's change cleared its own bins. Flat timing on the new layouts met in both modes at SS and FF, and the flat skew check met with the top's mean 4.4 ps before the flat mean at SS and 2.5 ps before it at FF (skew 64.7 ps at SS).

The partition's whole sign-off on this layout passed 26 checks and failed DRC and LVS on a GDS that had not been written again from the new layout (940,552 shapes of the database missing from it); ``make signoff`` writes the GDS before it runs them.

Not checked here
----------------

The top's whole sign-off, the flat drop and the checks of ``make signoff`` on these layouts are the release candidate run's (``runs/make-signoff-3.rst``). The partition's clock tree is one level deeper and its registers about 51 ps later behind the top's buffer; the top balances to the partition's report, so the flat skew above is the figure that counts. All power and hot-spot figures rest on the SRAMs' stated currents and typical-only views, so they are estimates.
