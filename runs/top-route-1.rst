Top routing 1: reset distribution, die-edge rails and long wires
================================================================

This run took the top from placement through the clock tree, routing, the ECO and fill to a GDS, and then through one whole sign-off run. It used the routed partition and its abstract of 17:10 (191.7 x 98.0 um, one session a corner), so the die is 425.4 x 348.0 um (1.22:1) with channels of 11.96 um at most. The figures below are from that layout unless a line says otherwise. Figures that rest on the partition's views or the SRAMs' typical-only views are estimates.

Reset distribution
------------------

After the first clock tree the worst setup paths were still the reset ones (-116 ps after repair). Two things kept them long:

- The gates that join the synchronized core reset to a port or a partition pin (``hdrN_ready``, ``hdrN_valid``, ``cfg_in_ready``, ``cfg_out_valid``, ``vec_valid``) stood where placement had pulled them, towards the synchronizer. Each port path then carried a long wire behind its gate.
- Six of the seven inverters of the reset network stood among the merge registers in the east strip. The reset of the window ports ran east from the synchronizer at the north pin and back across the die: 490 um of buffered wire to ``hdr0_ready``.

The clock tree stage now moves each such gate to its pin, puts the bypass gate and every inverter of the network beside the second stage, and builds the trees by location from there. No reset path failed after the tree in any later run, nor at sign-off. In shift mode the reset port reached the synchronizers' asynchronous pins with no delay against a clock of about 700 ps, and removal failed by 52 ps at SS in a sign-off run of the timing checks alone (``so_cluster_timing``). Hold repair does not see removal, so four buffers now stand ahead of those pins. The scan inputs also got their shift-mode hold repair in the clock tree stage.

Rails at the die edge
---------------------

The first detailed route left 312 markers, all on the supply: the followpin rails on the south and north die edges stuck out half their width, and cutting them back left 9 nm slivers (``Min Width``, ``Port Not Drawn``) and vias outside the die (``Rect Only`` on M3). The rows now stop one row short of those edges. Every detailed route since ended with 0 markers.

Long wires and held nets
------------------------

Placement holds the wires of the buses from repair. A vector wire from the vertical channel to the merge registers climbs a row and crosses an east partition, about 290 um with no room for a buffer on its way. Behind a ``BUFx4f`` repeater it reached 770 ps of slew (limit 320), and the extracted route of the first run had 565 slew violations, most of them on those wires and on the scan enable tree. The clock tree stage now gives a repeater with more than 60 um ahead of it a ``BUFx16f``, opens wires longer than 200 um and the scan enable tree to repair, and puts the root of the enable tree at its pin. The ECO opens only the held nets that still break a limit on the extracted route. Opening every held net there put 3,000 buffers on the bus wires, and their detours cost 240 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - partition
     - row
     - nets on M6 at its middle
     - of 1,531 tracks
   * - ``u_partition0``
     - 0
     - 635
     - 41.5%
   * - ``u_partition1``
     - 0
     - 400
     - 26.1%
   * - ``u_partition2``
     - 1
     - 626
     - 40.9%
   * - ``u_partition3``
     - 1
     - 440
     - 28.7%
   * - ``u_partition4``
     - 2
     - 539
     - 35.2%
   * - ``u_partition5``
     - 2
     - 77
     - 5.0%

M6 is 37.7% used over the die and M7 21.7%. With the 180.4 um partition the global route ended with no overflow. With the 191.7 um one it ended with 10 tracks over on 10 gcell edges (M3 6, M5 1, M6 3), all in the east strip beside the clock gates of the output registers (409, 159 um), and the detailed route still closed with 0 markers.

Results
-------

The first complete route used the 180.4 um partition of that time, the final one the 191.7 um partition. Flow figures are the router's own timer with the extracted route (SS setup, FF hold, 5% derates, 30 ps uncertainty); the sign-off figures are from the whole run ``so_cluster_full`` on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - first complete route
     - final layout
   * - stage reached
     - detailed route
     - fill, GDS, whole sign-off run
   * - WNS, flow (ps)
     - -34.8
     - -70.5
   * - TNS, flow (ps)
     - -85.9
     - -918.6
   * - hold, flow (ps)
     - -0.2
     - +7.8
   * - WNS, sign-off, func at SS (ps)
     -
     - -74.9 (47 endpoints, -855 in all)
   * - port output setup, sign-off (ps)
     -
     - -55.8 (7 endpoints, -147 in all)
   * - hold, removal, sign-off, both modes
     -
     - met
   * - global route overflow (tracks)
     - 0
     - 10
   * - detailed route DRC markers
     - 312
     - 0
   * - slew violations, flow at SS
     - 565
     - 16 (13 at sign-off, all behind partition scan outputs)
   * - cells of the top, area
     -
     - 61,067 cells, 9,136 um2 (no fill or taps)
   * - utilization (cells, taps and partitions over the core)
     -
     - 83%

The setup misses at sign-off, by group:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - ``hdr1_valid``, ``hdr3_valid``, ``hdr5_valid`` to the east partitions
     - 3
     - -74.9
   * - ``hdr1_data``, ``hdr3_data``, ``hdr5_data`` to the east partitions
     - 36
     - -40.0
   * - partition ``scan_out`` pins to the top's ``scan_out`` ports (functional bound of 1 ns)
     - 7
     - -55.8
   * - ``vec_ready`` to the clock gates of the output and skid registers
     - 2
     - -51.0
   * - ``u_partition0`` vector pins to the assembly registers
     - 5
     - -34.6
   * - configuration request to ``u_partition1``
     - 1
     - -4.4

The window ports of the east column cross a whole west partition, and by their views' insertion delay the partitions' registers are clocked about 60 ps ahead of the top's own. With the 180.4 um partition the data bits met by 18 ps in the flow and the valid bits missed by up to 17 ps. The clock gates of the output and skid registers feed 777 registers along the east strip and are clocked about 300 ps ahead of them, which leaves ``vec_ready`` about 100 ps after its 500 ps budget. Moving ``vec_ready`` to the middle of the east edge and its gates beside the clock gates did not close it. A register on ``vec_ready``, or clock gates split by region, would.

What failed or went unchecked
-----------------------------

The whole run ``so_cluster_full`` ended with ``SIGNOFF FAIL`` (25 checks passed, among them routing, drc, lvs, grid, macros, clocks, levels and power at 239.3 mW). These checks failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -74.9 ps at SS in func (47 endpoints, -855 ps in all), port output setup -55.8 ps (7 endpoints). Hold 6.8 ps, removal met.
     - the paths in the table above
   * - electrical
     - 13 pins over the 320 ps slew limit at SS (12 at TT and FF), worst ``u_partition3/scan_out[12]`` at 521 ps
     - the partition's view gives its ``scan_out[12]`` 391 to 430 ps of transition at SS even at the smallest load, so the top cannot mend it
   * - ir
     - 2.55% on VDD and 2.57% on VSS (limit 1.8%), worst at the middle of ``u_partition4``
     - each partition draws its own run's 35.5 mW through the top's M6 and M7 straps, which over the partitions take under a tenth of the tracks
   * - crossings
     - 202 crossings with no ``[[crossing]]`` entry, among them ``core_rst_n`` and ``bus_rst_n`` to their synchronizers, ``core_rst_n`` to the registers behind the bypass gate, and ``scan_in`` to the partitions' scan inputs
     - the top's configuration lists no crossing yet
   * - record
     - error: ``runs/signoff.csv`` has no row for ``prs_cluster``
     - no run with ``--record`` yet

Also open or unchecked:

- The global route of the final layout ended with 10 tracks over (east strip, beside the output clock gates). The detailed route closed it with 0 markers, but the rule of judging at global route was not met.
- The partition was refreshed several times during this work (first 180.4 um wide, then 191.7 um, then new layouts of that outline). The final layout was built with its views of 17:10. The sign-off run read those of 17:37, with the same outline, and the GDS was merged again with the partition's layout of 17:38 by the merge script alone, because ``make gds`` would first have rebuilt every stage against the newer views. The stage databases 1 to 5 in the build folder come from a later rebuild whose ECO was stopped in detailed routing, so they do not belong to ``6_final``.
- IR drop and power count each partition with the power of its own run, and the SRAMs with their typical views, so they are estimates. Flat timing across the hierarchy was not run in this work.

