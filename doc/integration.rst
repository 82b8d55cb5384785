Integration notes of the parser cluster
=======================================

The parser cluster (``prs_cluster``) is a hard block in ASAP7 that parses the headers of six 100GbE ports at 1.0 GHz. It holds six hardened parser partitions (``prs_partition``) in three rows of two, with the vector merge, the configuration unit, the passing pipe, port buffers and repeaters in the strips and channels around them.

These notes give what the chip needs to place, connect, clock, test and power the cluster. What is seen at the ports and in the partition registers is specified in "Interface of the parser cluster", and the derivations of the sizes and budgets are in "Plan of the parser cluster". Every figure names the run or the build report it comes from. Layout figures belong to the partition of run hot-spots-4 (flow of commit ``2fbbd5f``) and the top of run top-route-4, run 10 (commit ``a1ead05``), both as rebuilt from a clean checkout of commit ``faaec7a`` by the release run make-signoff-3, and a new layout changes them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``prs_partition``
     - ``prs_cluster``
   * - run
     - hot-spots-4 (partition), rebuilt by make-signoff-3
     - top-route-4, run 10, rebuilt by make-signoff-3
   * - die
     - 200.664 x 100.710 um, 20,209 um2
     - 449.334 x 370.170 um, 166,330 um2, 1.21:1
   * - space between partitions
     -
     - channels of 11.976 um (vertical) and 11.994 um (horizontal)
   * - cells
     - 33,651 instances (33,647 standard cells and four SRAMs), 24,883 logic cells from synthesis
     - 63,402 standard cells of the top's own, 9,378 um2 of cell area
   * - utilization
     - 48.0% of the core, final
     -
   * - SLVT share of the standard cells
     - 8.5%
     - 12.7%
   * - sign-off
     - passes (29 checks)
     - passes (30 checks), see "Open items"

The cell figures come from ``build/so_partition_full/report.json`` and ``build/so_cluster_full/report.json`` (the sign-off runs of these layouts in make-signoff-3) and the SLVT shares from ``make check-targets`` on the same layouts in that run. It gives 2,862 SLVT cells of 33,647 in the partition (8.5%) and 8,032 of 63,402 in the top (12.7%). The channel widths are those that ``make check-targets`` measures on the top's layout.

Release 1.1: the programmable state limit
-----------------------------------------

Release 1.1 is release 1.0 with ECO 1, which adds the partition register ``LIMIT`` (0x04, bits 3:0, reset 15). Software can bound the states that a packet may use for each table set. At the reset value packets are parsed as in release 1.0, so software that never writes ``LIMIT`` sees one difference only: a request to address 0x04 now replies ``OK`` where it replied ``REGISTER``. The rule for packets in flight at a write is in "Partition registers" of the interface specification.

For the chip the change is inside the partition:

- The partition's pins, outline, abstract LEF, grid and clock tree are those of release 1.0. Its netlist, GDS, timing views and SPEF are new (57 cells added, 6 removed, none moved, 209 nets routed again, runs/eco-1.rst).
- The partition's mean register latency is unchanged within 0.1 ps at SS and FF, so the top's delay cells ahead of the partition clock pins stay aimed. Its boundary paths gained about 1 ps: ``vec_ready`` to the beat clock gate is +2.9 ps at SS (+1.9 in release 1.0), ``hdr_valid`` to the input clock gate +5.1 ps (+4.0).
- The top's layout, netlist and SPEF are release 1.0's byte for byte. Its GDS holds the ECO partition, and its timing views are written again against the ECO partition's views.
- The scan chains are those of release 1.0, with the twelve new flops in chain 23 of each partition (296 flops, against 284). A tester's chain lengths and the expected shift data of that chain change accordingly.
- Power rises by 0.015 mW a partition at the virus workload (estimate).

``make signoff`` builds release 1.1 and ``make eco-handoff`` collects its files in ``build/handoff/state_limit/``, with the same names and contents as the files below. ``make signoff RELEASE=1.0`` and ``make handoff`` still give release 1.0.

Hand-off files
--------------

``make handoff LEVEL=prs_partition`` and then ``make handoff LEVEL=prs_cluster`` write each level's files into ``build/handoff/LEVEL/``. The top's files are built from the partition's views of the same build.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the layout. The top's GDS holds the partitions' layouts. The SRAMs (``fakeram_256x128``, ``fakeram_256x64``) are empty cells, as in the platform.
   * - ``LEVEL.lef``
     - abstract with the pins and an obstruction over the whole die on each layer that the level uses, M1 to M5 for the partition and M1 to M9 for the top
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views, each written with its own corner alone and from constraints without port driving cells
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics extracted from the final layout. The platform's extraction rules have one corner, so the three are the same extraction.
   * - ``LEVEL.v``
     - the final netlist, without taps, fillers and decaps
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the functional and the shift mode

The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets the reference of the port budgets. Outside this project a timer needs an equivalent of that helper.

Pins
----

All signal pins of the cluster lie on the die edge, on the layers and at the pitches below. The figures are read off the PINS section of ``build/prs_cluster/6_final.def`` (run top-route-4, run 10, as rebuilt by make-signoff-3), at the pin centres, and are the same as on run 8. The track pitch is 0.048 um on M4 and M5 and 0.064 um on M6 and M7.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pin pitch (um)
     - span along the edge (um)
   * - ``hdr0_*``, ``hdr2_*``, ``hdr4_*`` (514 pins each)
     - west
     - M4
     - 0.192 (11 steps of 0.144 in each port)
     - y 23.05 to 121.02, 135.76 to 233.72, 248.46 to 346.43
   * - ``hdr1_*``, ``hdr3_*``, ``hdr5_*`` (514 pins each)
     - west
     - M6
     - 0.192 and 0.128 (12 steps of 0.960 or 1.024 in each port)
     - y 23.06 to 121.74, 135.76 to 234.32, 248.46 to 346.90
   * - ``vec_data``, ``vec_status``, ``vec_port``, ``vec_valid`` (776 pins)
     - east
     - M4
     - 0.384 (86 steps of 0.432)
     - y 22.24 to 347.96, in three groups that face the partition rows
   * - ``vec_ready``
     - east
     - M4
     -
     - y 185.10
   * - ``cfg_in_*``, ``cfg_out_*`` (136 pins)
     - north
     - M5
     - 0.096
     - x 217.12 to 232.14
   * - ``core_clk``, ``core_rst_n``, ``bus_clk``, ``bus_rst_n``, ``scan_en``, ``test_mode``
     - north
     - M5
     - 0.096
     - x 224.36 to 224.84, inside the configuration group
   * - ``scan_in``, ``scan_out`` (164 each)
     - north
     - M5
     - 0.096 within a group
     - x 7.88 to 396.73
   * - ``pass_in`` (544 pins)
     - south
     - M7
     - 0.832 for 413 of the 543 steps, the others 0.320 to 1.216
     - x 0.40 to 448.91
   * - ``pass_out`` (544 pins)
     - north
     - M7
     - as ``pass_in``, each bit right above its ``pass_in`` bit
     - x 0.40 to 448.91

Each port's windows face the row of its partition, so port N should be fed from the west at the height of its span. The rows of partitions span y 22.03 to 122.74, 134.74 to 235.45 and 247.44 to 348.15 um. The top routes signals on M2 to M7, and M8 and M9 carry the supply alone.

``vec_ready`` enables the merge's output and skid clock gates, one pair for each of its eight data slices. The gates stand in the east strip, within 13 um of the edge that holds the pin, so only their clock wires cross the strip.

The partition's pins matter only inside the cluster. They are read off ``build/prs_partition/6_final.def`` (run hot-spots-4, as rebuilt by make-signoff-3) and are the same as on run partition-route-2.

.. list-table::
   :header-rows: 1

   * - ports of ``prs_partition``
     - edge
     - layer
     - pin pitch (um)
     - span along the edge (um)
   * - ``hdr_data``, ``hdr_valid``, ``hdr_ready`` (514 pins)
     - west
     - M4
     - 0.192 (11 steps of 0.144)
     - y 1.02 to 98.99
   * - ``vec_data``, ``vec_beat``, ``vec_status``, ``vec_valid``, ``vec_ready`` (391 pins)
     - south
     - M5
     - 0.240 and 0.288
     - x 1.98 to 103.98
   * - ``cfg_req_*`` (67 pins)
     - north
     - M5
     - 0.480 and 0.528
     - x 60.01 to 91.98
   * - ``test_mode``, ``scan_en``, ``core_rst_n``, ``core_clk``
     - north
     - M5
     - about 2.0
     - x 94.00 to 100.00
   * - ``cfg_rsp_*`` (66 pins)
     - north
     - M5
     - 0.480 and 0.528
     - x 102.01 to 133.98
   * - ``scan_in``, ``scan_out`` (24 each)
     - north
     - M5
     - 1.73 to 2.35, inputs and outputs alternating
     - x 1.98 to 55.98 and 138.01 to 178.00

The partition's supply pins are its M5 straps, 69 for VDD and 70 for VSS.

Supply and bumps
----------------

Bumps of 16 um stand on a 50 um grid centred on the die, alternating VDD and VSS in both directions. On the current die that is 9 columns by 8 rows, 72 bumps: the south-west bump sits at (24.667, 10.085) um and is VDD, and a bump is VDD where its row plus column is even (36 VDD, 36 VSS). Straps of 1.6 um run over the whole die in VDD and VSS pairs, a pair every 6.25 um, vertical on M9 and horizontal on M8, with a pair centred on each bump column and row, so that every bump lands on M9 straps of its own net. M7 and M6 straps take the current down to the partitions' M5 straps and the top's rails. The bump grid is computed by ``scripts/bumps.tcl`` from the die size. ``make bump-sources`` writes its 1,152 feed points (576 for each net) into the sign-off's configuration, and ``make flat-ir`` writes the same points to ``build/ir/bumps.toml``.

Note that the top's abstract has VDD and VSS pins only where rails and straps end at the west and east die edges, on M1, M2, M6 and M8. The M9 straps under the bumps are in the GDS and the DEF but are not pins of the abstract.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - drives
   * - ``core_clk``
     - 1.000 ns (1.0 GHz)
     - 10 ns
     - the partitions, the merge, the configuration unit
   * - ``bus_clk``
     - 0.952 ns (1.05 GHz), asynchronous to ``core_clk``
     - 10 ns
     - the two passing stages

Uncertainty is 30 ps for setup and 8 ps for hold. No data crosses between the two clocks, and the only asynchronous inputs are the two resets.

The insertion delay is the arrival of an edge at the registers after it reaches the clock pin. For ``core_clk`` it is taken flat over the top's and all partitions' registers by ``make flat-skew`` (``build/flat/skew-SS.txt`` and ``skew-FF.txt`` of make-signoff-3, on the layouts of run hot-spots-4 and run top-route-4, run 10). ``make flat-skew`` times SS and FF only.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, 47,567 registers
     - SS
     - FF
   * - earliest register (ps)
     - 685.7
     - 364.5
   * - latest register (ps)
     - 750.4
     - 421.7
   * - mean (ps)
     - 719.2
     - 391.9
   * - skew, against the specification's 100 ps
     - 64.7
     - 57.2
   * - mean of the top's own 6,743 registers (ps)
     - 714.7
     - 389.4
   * - the top's mean against the flat mean, aimed at within 5 ps
     - -4.4
     - -2.5
   * - partition clock pins (ps)
     - 308.4 to 317.3
     - 168.3 to 182.1

Inside a partition, its timing views give the clock tree from the ``core_clk`` pin to its registers as 376.3 to 438.2 ps at SS, 264.4 to 314.4 ps at TT and 199.5 to 242.6 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path`` of the rising edge at zero input slew, ``build/prs_partition/abstract/*.lib`` of run hot-spots-4 as rebuilt by make-signoff-3).

At the ports in the functional mode, every register of ``bus_clk`` lies within 18.0 ps of that clock's mean arrival at SS and 12.6 ps at FF, against 47.6 ps, and every port register of ``core_clk`` within 30.8 ps and 26.2 ps, against 50 ps (``port_skew`` in the clock check of ``build/so_cluster_full/report.json``, run top-route-4, run 10 in make-signoff-3). The top's own timing views of the same run (``build/prs_cluster/abstract/*.lib``) give the clock tree paths, on the same terms as the partition's, as 664.6 to 751.2 ps at SS, 468.2 to 543.9 ps at TT and 354.8 to 422.9 ps at FF for ``core_clk``, and 512.2 to 549.8 ps, 366.0 to 395.7 ps and 279.8 to 307.2 ps for ``bus_clk``.

Port budgets
------------

The budgets count from the mean clock arrival at the top's own registers. The constraints take as reference the register whose arrival lies nearest that mean at every corner, so an input budget of 450 ps means that the input must be stable at the pin 450 ps after the edge reaches that register. Sign-off puts the mean 720 ps after the edge at the ``core_clk`` pin at SS, 515 ps at TT and 396 ps at FF, and 560, 400 and 308 ps for ``bus_clk`` (``clock_arrival_*`` in ``build/so_cluster_full/report.json``, run top-route-4, run 10 in make-signoff-3). The chip's clock must reach the cluster's pins that much ahead of the registers that talk to it, or the chip's budget must allow for the difference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - budget outside the cluster (ps)
   * - ``hdrN_data``, ``hdrN_valid``
     - core
     - in
     - 450
   * - ``hdrN_ready``
     - core
     - out
     - 450
   * - ``vec_data``, ``vec_port``, ``vec_status``, ``vec_valid``
     - core
     - out
     - 500
   * - ``vec_ready``
     - core
     - in
     - 500
   * - ``cfg_in_data``, ``cfg_in_first``, ``cfg_in_last``, ``cfg_in_valid``, ``cfg_out_ready``
     - core
     - in
     - 550
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_first``, ``cfg_out_last``, ``cfg_out_valid``
     - core
     - out
     - 550
   * - ``pass_in``
     - bus
     - in
     - 380
   * - ``pass_out``
     - bus
     - out
     - 380
   * - every port in shift mode
     - core, or bus for ``pass_*``, ``bus_rst_n`` and the last three chains
     - in and out
     - 2,000
   * - ``core_rst_n``, ``bus_rst_n``
     - none
     - in
     - asynchronous, bounded to one period of their clock up to the synchronizer

An input budget is the delay outside the cluster from the reference edge to the pin, and an output budget is the time that the outside needs after the pin. Hold is checked with a minimum of 0 ps on both. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF in the constraints.

Resets
------

Each reset acts on its own domain alone and goes through a synchronizer of two flops, which asserts at once and releases on the second or third rising edge of its clock after the pin rises (the second when the pin rises at least a recovery time before an edge). Both synchronizers stand in the vertical channel. The bus reset's is at the middle of the die, and the core reset's, with its test-mode bypass gate, is at y = 234 um, midway between ``hdr0_ready`` and ``hdr5_ready``, so that ``core_rst_n`` reaches both ends of the west ready ports through the gate over about the same length. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the pins drive the resets directly. "Resets" of the interface specification gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after the release
   * - ``core_rst_n``
     - ``hdrN_ready``, ``cfg_in_ready``, ``vec_valid`` and ``cfg_out_valid`` are 0 from the moment the pin falls, even with the clock stopped. Contexts, queues, vectors, configuration packets and partition registers are cleared, and the table contents become undefined. The passing bus keeps running.
     - ``cfg_in_ready`` rises with the synchronizer's release, and the first request word is taken at the third or fourth rising edge of ``core_clk`` after the pin rises (bench run ``test=core_reset`` in the sign-off of run top-route-4, run 10 in make-signoff-3, a simulation without delays, prints "first request word taken at edge 3"). The configuration unit drops words until the next ``cfg_in_first``. Windows are accepted only after software has rewritten the tables and set ``enable``.
   * - ``bus_rst_n``
     - The two passing stages are cleared, and ``pass_out`` is zero from the second rising edge of ``bus_clk`` after the pin falls. The core domain keeps parsing.
     - The word on ``pass_in`` at the third or fourth rising edge of ``bus_clk`` after the pin rises is the first that is passed on, and it appears on ``pass_out`` after the next edge.

Passing bus
-----------

``pass_in`` is registered at the south edge and again at the north edge, and ``pass_out`` is the second register. A word on ``pass_in`` at one edge of ``bus_clk`` appears on ``pass_out`` after the next edge, so the latency is two cycles pin to pin, within the three that the specification allows. The bus has no handshake and no flow control. The bench checks every word on ``pass_out`` against ``pass_in`` two edges earlier in every run.

Configuration
-------------

Software reaches the tables and partition registers through request packets of 64-bit words on ``cfg_in_*``, with ``cfg_in_first`` on the header word and ``cfg_in_last`` on the last word. The header names an opcode (table write, table read, register write, register read, BIST start), a partition, a tag, and a bank and address. Every request gets exactly one reply packet on ``cfg_out_*``, in request order, with a status in its header. The unit takes one packet at a time, so ``cfg_in_ready`` stays low from the last word of a packet until its reply has been sent.

After a core reset, software writes both banks of every partition, writes ``START``, and then sets ``enable`` in ``CONTROL`` of each partition. The formats, checks, statuses and register map are in "Configuration packets", "Commands to a partition" and "Partition registers" of the interface specification.

Memory BIST
-----------

Each partition marches its four SRAMs on a BIST start command (opcode 5) to that partition. The reply comes when the command is accepted. The partition clears ``enable``, stops accepting windows, parses the windows that it holds, and then runs the march given in "BIST" of the interface specification. Software polls register ``BIST`` (0x02) until ``done`` is set and then reads ``fail`` and, on a fail, the failing SRAM and address. During the BIST, table accesses, register writes and a second start to that partition get ``BUSY``. At the end the tables hold zeros and ``enable`` is 0, so software reloads the tables before it sets ``enable``.

On an idle partition ``done`` is set 8,710 cycles after the edge that takes the BIST start request: the march takes 8,704 cycles ("Memory BIST" in the plan) and starts six cycles after that edge. The bench run ``test=bist_traffic`` in the sign-off of run top-route-4, run 10 in make-signoff-3 saw ``done`` 8,774 to 8,818 cycles after the start command, during traffic, with its polling.

The BIST also runs on the final netlists, at the cluster level and through configuration packets as software would send them::

    scripts/run_bist_fault.sh --cluster-netlist build/prs_cluster/6_final.v \
        --partition-netlist build/prs_partition/6_final.v

It runs a healthy cluster and a case with faulty SRAMs in four partitions, and each case fails unless every fault that it names reached an SRAM model. On the netlists of make-signoff-3 (run hot-spots-4 and run top-route-4, run 10) both cases passed. ``--netlist build/prs_partition/6_final.v`` runs the partition's netlist alone with a healthy case and 11 fault cases, and all 12 passed on the same partition netlist in that run.

Scan
----

Every flop is on a scan chain except the four of the two reset synchronizers. Each chain is in one clock domain, so no lockup latch is needed. The chains of the partitions pass through the top on the first scan ports.

.. list-table::
   :header-rows: 1

   * - scan ports
     - chains
     - clock
     - flops a chain
   * - ``scan_in[24p]`` to ``scan_in[24p+23]``, partition p (0 to 5)
     - 6 x 24
     - ``core_clk``
     - 283 or 284
   * - ``scan_in[144]`` to ``scan_in[160]``
     - 17, the top's
     - ``core_clk``
     - 396 or 397
   * - ``scan_in[161]`` to ``scan_in[163]``
     - 3, the top's
     - ``bus_clk``
     - 362 or 363

The lengths come from the chain lists that the flow writes when it stitches the chains (``build/prs_partition/scan/chains.tsv`` and ``build/prs_cluster/scan/chains.tsv`` of make-signoff-3, runs hot-spots-4 and top-route-4, run 10), and all stay under the specification's 400 flops. The platform's scan flop has an inverted output only, so a chain may invert, and the lists give each chain's inversion. In the partition the chains of 283 flops invert and those of 284 do not. In the top the ``core_clk`` chains of 397 flops and the ``bus_clk`` chains of 363 invert. ``make scan-shift`` passes on the final netlists of the same run (24 of 24 chains in the partition, 164 of 164 in the cluster), with every chain of the length and inversion that its list gives.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - effect
   * - functional
     - 0
     - 0
     - ``scan_out`` carries no meaning
   * - shift, at up to 100 MHz
     - 1
     - 1
     - every chain shifts, the clock gates are held open, and the reset pins drive the resets
   * - capture
     - 1
     - 0
     - functional data is captured with the clock gates open

The constraints of each mode hold ``test_mode`` and ``scan_en`` by case analysis, both at 0 in the functional mode and both at 1 in the shift mode. Capture has no constraint set of its own. ``scan_en`` drives a buffer tree in each partition and in the top.

Power, drop and hot spots
-------------------------

Power is taken at SS with the activity of the bench run ``test=virus`` (see "Running the virus workload"). The SRAMs count with the stated 5 mW for each ``fakeram_256x128`` and 3 mW for each ``fakeram_256x64`` and have typical views only, so every figure in this section is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - power at the virus workload, estimate (mW)
     - run
   * - ``prs_partition``
     - 37.13, of which 27.39 in its SRAMs
     - hot-spots-4 in make-signoff-3 (``build/so_partition_full/report.json``)
   * - ``prs_cluster``, whole
     - 252.17, the six partitions at 37.13 each and 29.39 in the top's own cells
     - top-route-4, run 10 in make-signoff-3 (``build/so_cluster_full/report.json``)

The specification allows 3% of static drop on each rail at 1.25 times the virus power, analyzed flat through the partitions. The share of each level at the virus power is 0.3% for the partition and 2.1% for the top.

.. list-table::
   :header-rows: 1

   * - analysis
     - result (estimate)
     - limit
     - source
   * - flat, both levels, 1.25 times the virus power (315.2 mW) at 0.63 V
     - VDD 13.45 mV (2.13%), VSS 13.68 mV (2.17%), worst at action SRAM pins of ``u_partition2``. The top's own area reads 9.54 mV and 13.09 mV.
     - 3%
     - ``make flat-ir``, ``build/ir/flat_ir.rpt``, layouts of run hot-spots-4 and run top-route-4, run 10 in make-signoff-3
   * - the top alone, virus power, in the sign-off's model
     - VDD 1.68%, VSS 1.80%, both at the middle row of ``u_partition2``
     - 2.1%
     - run top-route-4, run 10 in make-signoff-3 (``ir`` in ``build/so_cluster_full/report.json``)
   * - the partition alone, virus power
     - VDD 0.147%, VSS 0.243%
     - 0.3%
     - run hot-spots-4 in make-signoff-3 (``ir`` in ``build/so_partition_full/report.json``)
   * - hot spots, 20 x 20 um bins at 1.25 times the virus power
     - no bin over twice the mean density of the rows (0.83 W/mm2), worst 1.90 at (280 to 300, 160 to 180) um in ``u_partition3``, (71.4, 35.3) um in the partition. The bin of the top's vertical channel at (200 to 220, 80 to 100) um, which read 2.54 on run top-route-4, run 8, reads 1.18, and the worst bin that lies wholly in the top's own area reads 1.77, at (200 to 220, 360 to 380) um (``build/ir/hot_spots.tsv``).
     - 2
     - ``make hot-spots``, ``build/ir/hot_spots.rpt``, layouts of run hot-spots-4 and run top-route-4, run 10 in make-signoff-3

The sign-off's drop of the top alone draws each partition's whole current at one node in the middle of the partition and ties it along a single row to the partition's thin M5 pin straps. On the layout of run top-route-2, 53% of its figure lay in those straps and not in the top's grid (run top-ir-1). The top's grid therefore has two M6 pairs, VSS and VDD interleaved, across the middle of each partition row ("Power and IR drop" in the plan), and the top alone now stays within its share. The flat analysis runs in the sign-off's solver with the sign-off's resistances and bumps. Loaded as the sign-off loads the top, it gave the sign-off's voltages within 1 uV on every pin of that layout (run top-ir-1). On the layout of run top-route-4, run 10 the same load (``make flat-ir-reconcile`` in make-signoff-3, ``build/ir/reconcile/reconcile.rpt``) reads 10.56 mV (1.677%) on VDD and 11.32 mV (1.796%) on VSS at the sink of ``u_partition2``, against the sign-off's 1.6765% and 1.7962%, and 2.38 mV (22.5%) and 2.94 mV (25.9%) of these lie in the partition's M5 pin straps (estimates). It draws every cell's current where the cell stands, and it is the figure that the 3% limit is checked against.

Running the virus workload
--------------------------

``make virus`` runs the bench's power virus (``+test=virus``) on the RTL and on the final netlists of both levels, so ``make finish`` must have run at each level first. The partition's netlist runs under the top's RTL, and the cluster's netlist runs over six copies of the partition's netlist.

In the workload all six engines are kept busy with eight-label MPLS stacks, one packet about every ten cycles on each port, with every extraction used and each header the inverse of the one before. The passing bus toggles on every bus cycle. The activity is taken from 668.8 ns, where the RTL run prints the workload's start, to the end of the run, so that the configuration before it does not thin the toggle rates. Each netlist run must pass the bench and print the same start as the RTL.

The activity is written as SAIF by cell pin into ``build/virus/``:

.. list-table::
   :header-rows: 1

   * - file
     - ``read_saif -scope``
     - cell pins annotated
   * - ``partition.saif``
     - ``prs_tb/dut/u_partition0``
     - 145,441 of ``prs_partition``, none left out
   * - ``cluster.saif``
     - ``prs_tb/dut``
     - 1,040,369 of ``prs_cluster`` with its partitions, none left out
   * - ``rtl.saif``
     - ``prs_tb/dut``
     - by net, for the RTL

The whole target takes about 2 minutes. In make-signoff-3, on the netlists of run hot-spots-4 and run top-route-4, run 10, it passed in 97 s, of which 33 s for the partition's netlist and 61 s for the cluster's, and the pin counts above are those of that run (``build/virus/partition.read.log`` and ``cluster.read.log``). ``make virus-cases`` holds the bad inputs on which the target must fail: a partition netlist with one output bit inverted, activity by net as the simulator writes it, and activity with a net left out.

Estimates
---------

The following figures are estimates:

- power, static drop and hot spots, because the SRAMs count with stated currents and have a typical view only. The activity also comes from a simulation without cell delays, so glitch power is left out.
- timing of every path that starts or ends at an SRAM, because the SRAMs have a typical view only. They are timed at every corner with that view and a derate of 10%.
- the top's timing in its own sign-off, because it reads the partitions through their views, not their netlists. The flat timing across both levels is the check of both.

Open items
----------

Release 1.1 (ECO 1) is signed off in the release run make-signoff-7, a clean ``make signoff`` of commit ``adc063b`` in which all 25 steps passed: ``prs_partition-state_limit`` and ``prs_cluster-state_limit`` each give SIGNOFF PASS with 30 checks, and ``signoff run --release`` passes on both. The top freezes nothing in its sign-off configuration, because its layout is the release layout: ECO 1 leaves the top's DEF, netlist and SPEF byte for byte as released, and ``make eco-top-unchanged``, a step of ``make signoff``, holds them to the release files and fails the run if they differ. A top ECO that changes the top's layout would freeze it again, started at the release top. Every project check passes on the ECO layouts, and flat timing, skew, drop and hot spots read as in release 1.0 (``runs/make-signoff-7.rst``). Runs make-signoff-4 to make-signoff-6 gave the same layout files and figures, with the top OPEN on a frozen table that the configuration then held and that the sign-off refused to judge on a layout equal to its start.

Each level's timing views are written in a session with one corner loaded, and from constraints without ``set_driving_cell``, so that the fast view carries the fast corner's clock-to-output: ``make check-view-corners`` reads the three views of a level and found the fast clock-to-output and clock tree arcs at 0.49 to 0.59 times the slow ones at both levels, in release 1.0 and in the ECO (make-signoff-5's build, and the ECO again in make-signoff-7).

The rest of this section is release 1.0's.


Both levels pass the sign-off command in the release run make-signoff-3, a clean ``make signoff`` of commit ``faaec7a`` in which all 19 steps passed. The partition gives SIGNOFF PASS with 29 checks on the layout of run hot-spots-4, with setup +1.9 ps at SS and hold +9.7 ps at FF. The cluster gives SIGNOFF PASS with 30 checks on the layout of run top-route-4, run 10, with setup +9.2 ps at SS, hold +6.7 ps at FF and a drop of 1.68% on VDD and 1.80% on VSS at ``u_partition2`` against 2.1% (estimates). ``make signoff`` runs the sign-off without the release bars; ``signoff run --release`` on the same build then gave SIGNOFF PASS at both levels (29 checks for the partition in 834 s, 30 for the cluster in 2,050 s).

The project's own checks that stayed open on run top-route-4, run 8 pass in the same run, and ``signoff/pending`` is empty at commit ``faaec7a``:

- flat timing (``make flat-timing``) is met in both modes at SS and FF, with a worst setup slack of +6.7 ps (functional mode at SS, in the top's own registers) and a worst hold slack of +7.8 ps at FF. Hold in the shift mode at FF, which missed by up to 4.5 ps at three scan inputs on run 8, is now met as well.
- the top's own registers are clocked 4.4 ps before the flat mean at SS and 2.5 ps before it at FF, within 5 ps (``make flat-skew``, ``build/flat/skew-SS.txt`` and ``skew-FF.txt``).
- no hot-spot bin lies over twice the mean, and the worst reads 1.90, as on the trial layouts of run hot-spots-4 (``make hot-spots``, estimate).

The items below stay open.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - global route overflow
     - the global route ends 3 tracks over on 3 gcell edges on its last pass. After the repair's reroute the log reports 5 gcell edges over their adjusted capacity by 5 tracks, all with free tracks. The detailed route closes them with no marker, but the item DR-2 of "Design review of the parser cluster" stays open until the global route ends with none.
     - top-route-4, run 10 in make-signoff-3, ``build/prs_cluster/logs/5_route.log``
   * - hot-spot density margin
     - the worst bin, 1.90 times the mean, is only about 5% under the limit of 2, and no bad case with a denser placement was made. The item DR-27 of "Design review of the parser cluster" stays open.
     - hot-spots-4 in make-signoff-3, ``make hot-spots`` (estimate)
   * - floorplan check of the context-window regions
     - closed after release 1.0: ``make check-floorplan`` now holds the regions' place, size and members (DR-32), and passes on the release and ECO layouts
     - ``make check-floorplan``

``make signoff`` does not run the bad-input targets ``make virus-cases``, ``make flat-ir-cases`` and ``make hot-spots-cases``, so make-signoff-3 did not run them on these layouts.
