Hot spots 1: the context windows under the power virus
=====================================================

The hot-spot check (``make hot-spots``) bins the standard-cell power of both levels, flat, in 20 x 20 um squares, at 1.25 times the power of ``+test=virus`` as each level's sign-off power check gives it. Its first run, on the partition of commit ``cec31c2`` and the top of the first top route, found 17 bins over twice the mean density of the rows, the worst at 3.09::

    worst      (40, 160) to (60, 180) um, ratio 3.09, 1.081 mW on 400 um2, u_partition2, (44.0, 46.0) um in the partition
    FAIL 17 bins above 2 times the average density

Fifteen of the 17 bins lie in the same place in each partition, west of the middle, and two in the top's north strip (2.02 and 2.22). In the hottest partition bins the registers of the two context windows (``u_window_buffer.g_context``) and the AO32 multiplexers that shift them by the header length at every state draw most of the power: the inverting headers of the virus toggle every bit of both windows at every state. Global placement spreads cells to an even density, so a region whose cells draw three times the mean power per area stays three times as hot.

Two attempts were made on a scratch copy of the partition, judged by the partition's own bins against its own row area (2.84 for the layout above):

.. list-table::
   :header-rows: 1

   * - padding
     - worst bin, partition alone
     - flow setup at SS
     - result
   * - none
     - 2.84
     - +24.9 ps (sign-off)
     - as committed
   * - 8 sites each side on the 1,032 context registers, 3 on the 2,083 gates two levels ahead of them
     - 2.41
     - +15.2 ps
     - routed clean
   * - 16 and 6 sites, the extractor's lane registers added
     - not measured
     - -77.8 ps at global route
     - 5 router markers and 4 open nets; stopped

Padding alone does not bring the bins under twice the mean without losing the route. The check stays open in ``signoff/pending``. The next attempt is to place each context window's registers and shift logic in a region of its own, the two regions apart on either side of the datapath, so that each hot cluster holds half of the power. It was not tried. The figures rest on the SRAMs' stated currents and typical-only views, so they are estimates.
