Partition route 2: the outline for 48%, context-window regions and chains along the tree
=========================================================================================

The partition of Partition route 1 ended at 51.6% of its core once the tree and repairs were in, against the 48% that the specification asks for. The core was derived again from the 9,614 um2 of cells, taps and SRAMs of that layout: 3,706 sites by 371 rows, 200.12 x 100.17 um, in a die of 200.66 x 100.71 um (20,209 um2, goal at most 20,400). The SRAM columns keep their order, with gaps of 8.13 um south and 8.04 um north of T0.

The floorplan check's windows moved with the outline: 43 to 47% on the placed layout, 46 to 50% on the final one without fill, and gaps of 7.6 to 8.6 um. On the old placed layout it failed, as it should::

    FAIL utilization 48.2% of the core (cells, taps, SRAMs), allowed 43.0 47.0
    FAIL gaps beside T0 6.79 um south and 6.68 um north, allowed 7.6 8.6

On the new layouts it passes at both stages (44.8% placed, 47.2% final).

Cells added after placement
---------------------------

Of the 7,740 cells that the tree and the repairs added to the layout of Partition route 1 (27,210 placed, 34,511 final), 5,582 were hold buffers. About half of them sat on scan links. A link from one flop's QN to the next flop's SI is short, but the chains were stitched by location before the tree existed, and consecutive flops often hang on leaves whose paths part near the root. With 5% early and late derates on about 300 ps of clock path that the two do not share, such a link needs 20 to 30 ps more than its clock-to-output. One link read at FF: launch clock 180.1 ps, capture clock 211.5 ps, pessimism credit 9.6 ps, and without its BUFx4 it missed by 1.7 ps.

The chains are now reordered once the tree stands (``flow/scan/restitch.tcl``). Each chain keeps its flops and ports, and its flops follow the tree, so that neighbours share as much clock path as they can. Links across leaves fell from 4,441 to 940, the least that the chains' leaf counts allow.

A tighter skew bound was tried first and dropped: at 20 ps the tree was about 60 ps deeper (407 to 504 ps against 344 to 441) and took more hold buffers at the tree stage (6,143 against 5,254 at 40 ps).

.. list-table:: Cells added after placement
   :header-rows: 1

   * - kind
     - Partition route 1, run 6
     - this run
   * - hold buffers
     - 5,582
     - 2,848
   * - input and output port buffers
     - 1,042
     - 1,035
   * - timing repair (``rebuffer``, ``remap``)
     - 487
     - 795
   * - clock tree buffers
     - 556
     - 470
   * - slew and load repair (``load_slew``, ``max_length``)
     - 73
     - 135
   * - all added
     - 7,740
     - 5,283

Hot spots, third attempt
------------------------

``runs/hot-spots-1.rst`` found the hottest bins in each partition where the two context windows, their byte multiplexers and the shift logic that both share were packed at the placer's even density, and two padding attempts left the partition's own worst bin at 2.41. This attempt gives each context window's registers and byte multiplexers (1,025 cells) an exclusive region of 48 x 13.3 um, one at 30% and one at 70% of the core height. Each draws about 0.48 mW at the virus activity, so 640 um2 keeps it near 1.5 times the rows' mean of about 0.51 uW per um2. The 1,382 cells of the shared shift logic and of the extractor's lane registers and field multiplexers are padded four sites each side, and so are the 38 leaf clock buffers that drive the regions.

Regions at 25% and 75% of the height left 50 um between the windows, and the context loop missed by 85 ps at placement. At 30% and 70% it missed by 36 ps there and met after the tree.

We judged the attempt before routing with a partition-alone estimate, bins of 20 um at several offsets, each layout's own power from a sign-off power run at the virus activity:

.. list-table::
   :header-rows: 1

   * - layout
     - worst bin over the mean, any offset
     - on the partition's own grid
   * - Partition route 1, run 6 (old outline)
     - 3.86
     - 3.25
   * - new outline, no regions
     - 4.41
     - 3.68
   * - new outline, regions and padding
     - 2.95
     - 2.52

The flat check over the whole cluster (``make hot-spots``) is the figure that counts; it is in the top's record of the same layouts. All figures rest on the SRAMs' stated currents and typical-only views, so they are estimates.

Sign-off
--------

Whole run on the final layout (commit of this record)::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.02523 ns, hdr_valid to u_window_buffer.u_input_gate.u_cell/ENA
          hold/shift/FF 0.00622 ns, scan_in[1] to u_window_buffer.g_queue[1].value[438]$_DFF_P_/SI
    PASS  ir           drop/VSS: 0.16444 % (at most 0.3)
    PASS  drc, lvs, routing (0 of 33016 nets open, 0 violations)
    figures: die_area_um2=20209 core_area_um2=20046 cell_area_um2=5187.5 power_mw=36.637
             setup_slack_ns=0.02523 hold_slack_ns=0.00622
    SIGNOFF PASS prs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - Partition route 1, run 6
     - this run
   * - die
     - 191.70 x 98.01 um, 18,788 um2
     - 200.66 x 100.71 um, 20,209 um2
   * - utilization, placed and final
     - 48.0%, 51.6%
     - 44.8%, 47.2%
   * - cells, placed and final
     - 27,210, 34,511
     - 27,320, 32,010
   * - standard-cell area
     - 5,342 um2
     - 5,188 um2
   * - setup at SS, hold at FF (sign-off)
     - +34.5 ps, +9.5 ps
     - +25.2 ps, +6.2 ps
   * - drop from the partition's pins
     - 0.16%
     - 0.16% (limit now 0.3%)
   * - power at the virus activity
     - 35.5 mW
     - 36.6 mW

Not done here: the flat hot-spot figure and the flat timing across both levels, which need the top on this partition.
