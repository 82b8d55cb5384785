Hot spots 2: context-window regions, the third attempt
=====================================================

The hot-spot check (``make hot-spots``) bins the standard-cell power of both levels, flat, in 20 x 20 um squares at 1.25 times the virus power, as each level's sign-off power check gives it. Hot spots 1 found 26 bins over twice the mean, worst 3.11, where each partition's two context windows, their byte multiplexers and the shift logic that both share sat packed at the placer's even density, and two padding attempts left the partition's own worst bin at 2.41 and 2.84.

The third attempt (Partition route 2) gives each window's registers and byte multiplexers a fenced region of 640 um2, north and south of the shift logic, pads the shift logic and the extractor's lane logic four sites each side, and pads the regions' leaf clock buffers. On the layouts of Partition route 2 and Top routing 3, run 2::

    cells             805094 standard cells, 105.9 mW on 131722 um2 of rows
    average           0.80 W/mm2
    worst      (200, 80) to (220, 100) um, ratio 2.65, 0.470 mW on 221 um2, top's own area
    over       (260, 40) to (280, 60) um, ratio 2.35, 0.757 mW on 400 um2, u_partition1, (51.4, 28.0) um in the partition
    over       (40, 80) to (60, 100) um, ratio 2.26, 0.726 mW on 400 um2, u_partition0, (44.0, 68.0) um in the partition
    FAIL 14 bins above 2 times the average density

On the layout of run 3 the same 14 bins are over, the worst at 2.66 (0.471 mW).

.. list-table::
   :header-rows: 1

   * - attempt
     - worst bin in a partition
     - worst bin anywhere
     - bins over 2
   * - none (Hot spots 1)
     - 3.11
     - 3.11
     - 26
   * - padding 8 and 3 sites, partition alone
     - 2.41
     - not measured flat
     -
   * - padding 16 and 6 sites
     - not measured (the route failed)
     -
     -
   * - regions of 640 um2 and padding (this record, runs 2 and 3)
     - 2.35
     - 2.65, 2.66
     - 14

The partition bins that remain over the limit overlap the regions (the regions lie 23.7 to 37.0 and 63.7 to 77.0 um up the partition, from x = 12 um). The regions were sized from the windows' power alone (about 0.48 mW each), and a bin that covers most of a region and the padded shift logic beside it reads 2.0 to 2.35 times the mean. Which cells in those bins draw how much was not broken down for this record. The review of the changed plan (DR-21) reached the same conclusion from the regions' fill: sized from power per cell area, each region needs about 1,260 um2 with its density held down. The worst bin is in the top's vertical channel at (200 to 220, 80 to 100) um, where the channel repeaters of the west column's vectors stand at the height of the registers they feed, and their 0.47 mW falls on 221 um2 of rows.

Three attempts have now missed. The check stays open in ``signoff/pending`` with the figure above and these two causes, and the next attempt is to double the regions and pad the channel repeaters. All figures rest on the SRAMs' stated currents and typical-only views, so they are estimates.
