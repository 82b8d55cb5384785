Integration notes of the parser cluster
=======================================

The parser cluster (``prs_cluster``) is a hard block in ASAP7 that parses the headers of six 100GbE ports at 1.0 GHz. It holds six hardened parser partitions (``prs_partition``) in three rows of two, with the vector merge, the configuration unit, the passing pipe, port buffers and repeaters in the strips and channels around them. The die of the current layout is 425.412 x 348.03 um (run top-route-2), and the partition's is 191.70 x 98.01 um (run partition-route-1, run 6).

These notes give what the chip needs to place, connect, clock, test and power the cluster. What is seen at the ports and in the partition registers is specified in "Interface of the parser cluster", and the derivations of the sizes and budgets are in "Plan of the parser cluster". Every figure names the run or the build report it comes from. Layout figures belong to the layouts of run top-route-2 and run partition-route-1, run 6, and a new layout changes them.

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

All signal pins of the cluster lie on the die edge, on the layers and at the pitches below. The figures are read off the PINS section of ``build/prs_cluster/6_final.def`` (run top-route-2). The track pitch is 0.048 um on M4 and M5 and 0.064 um on M6 and M7.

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
     - 0.192 (52 steps of 0.144)
     - y 15.04 to 111.04, 125.00 to 221.00, 234.97 to 330.97
   * - ``hdr1_*``, ``hdr3_*``, ``hdr5_*`` (514 pins each)
     - west
     - M6
     - 0.192 and 0.128
     - y 15.06 to 111.06, 125.01 to 221.01, 234.96 to 331.66
   * - ``vec_data``, ``vec_status``, ``vec_port``, ``vec_valid``
     - east
     - M4
     - 0.384 (81 steps of 0.336)
     - y 14.22 to 331.79
   * - ``vec_ready``
     - east
     - M4
     -
     - y 174.01
   * - ``cfg_in_*``, ``cfg_out_*``
     - north
     - M5
     - 0.096
     - x 205.16 to 220.19
   * - ``core_clk``, ``core_rst_n``, ``bus_clk``, ``bus_rst_n``, ``scan_en``, ``test_mode``
     - north
     - M5
     - 0.096
     - x 212.51 to 212.99, inside the configuration group
   * - ``scan_in``, ``scan_out`` (164 each)
     - north
     - M5
     - 0.096 within a group
     - x 7.88 to 387.76
   * - ``pass_in``
     - south
     - M7
     - 0.768 (some 0.832 and 1.088)
     - x 0.40 to 425.04
   * - ``pass_out``
     - north
     - M7
     - as ``pass_in``, each bit right above its ``pass_in`` bit
     - x 0.40 to 425.04

Each port's windows face the row of its partition, so port N should be fed from the west at the height of its span. The top routes signals on M2 to M7, and M8 and M9 carry the supply alone.

The partition's pins, which matter only inside the cluster, are read off ``build/prs_partition/6_final.def`` (run partition-route-1, run 6): the windows on M4 at the west edge, the vector beats on M5 at the south edge, and configuration, scan, clock, reset and test pins on M5 at the north edge. Its supply pins are its M5 straps.

Supply and bumps
----------------

Bumps of 16 um stand on a 50 um grid centred on the die, alternating VDD and VSS in both directions. On the current die that is 9 columns by 7 rows, 63 bumps: the south-west bump sits at (12.706, 24.015) um and is VDD, and a bump is VDD where its row plus column is even (32 VDD, 31 VSS). Straps of 1.6 um run over the whole die in VDD and VSS pairs, a pair every 6.25 um, vertical on M9 and horizontal on M8, with a pair centred on each bump column and row, so that every bump lands on M9 straps of its own net. M7 and M6 straps take the current down to the partitions' M5 straps and the top's rails. The bump grid is computed by ``scripts/bumps.tcl`` from the die size, and ``make flat-ir`` writes its feed points to ``build/ir/bumps.toml``.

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

The insertion delay is the arrival of an edge at the registers after it reaches the clock pin. For ``core_clk`` it is taken flat over the top's and all partitions' registers by ``make flat-skew`` (``build/flat/skew-SS.txt`` and ``skew-FF.txt``, on the layouts of run top-route-2). ``make flat-skew`` times SS and FF only.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, 47,539 registers
     - SS
     - FF
   * - earliest register (ps)
     - 662.0
     - 353.3
   * - latest register (ps)
     - 748.9
     - 418.6
   * - mean (ps)
     - 700.0
     - 381.8
   * - skew, against the specification's 100 ps
     - 86.9
     - 65.3
   * - mean of the top's own 6,715 registers (ps)
     - 732.0
     - 403.9
   * - partition clock pins (ps)
     - 329.9 to 342.7
     - 178.0 to 194.1

For ``bus_clk`` the top's timing views give the clock tree from the pin to the passing stages as 443 to 478 ps at SS, 315 to 346 ps at TT and 242 to 271 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path`` at zero input slew, from ``make handoff LEVEL=prs_cluster`` on the layouts of run top-route-2). The same views give 639 to 744 ps, 451 to 538 ps and 343 to 418 ps for ``core_clk``.

Port budgets
------------

The budgets count from the mean clock arrival at the top's own registers. The constraints take as reference the register whose arrival lies nearest that mean at every corner, so an input budget of 450 ps means that the input must be stable at the pin 450 ps after the edge reaches that register. Sign-off puts the mean 739 ps after the edge at the ``core_clk`` pin at SS, 532 ps at TT and 411 ps at FF, and 520, 372 and 287 ps for ``bus_clk`` (``clock_arrival_*`` in ``build/so_cluster_full/report.json``, run top-route-2). The chip's clock must reach the cluster's pins that much ahead of the registers that talk to it, or the chip's budget must allow for the difference.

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

Each reset acts on its own domain alone and goes through a synchronizer of two flops in the north strip, which asserts at once and releases on the second rising edge of its clock after the pin rises. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the pins drive the resets directly. "Resets" of the interface specification gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after the release
   * - ``core_rst_n``
     - ``hdrN_ready``, ``cfg_in_ready``, ``vec_valid`` and ``cfg_out_valid`` are 0 from the moment the pin falls, even with the clock stopped. Contexts, queues, vectors, configuration packets and partition registers are cleared, and the table contents become undefined. The passing bus keeps running.
     - ``cfg_in_ready`` rises with the synchronizer's release, and the first request word is taken at the third rising edge of ``core_clk`` after the pin rises (bench run ``test=core_reset`` of run top-route-2 prints "first request word taken at edge 3"). The configuration unit drops words until the next ``cfg_in_first``. Windows are accepted only after software has rewritten the tables and set ``enable``.
   * - ``bus_rst_n``
     - The two passing stages are cleared, and ``pass_out`` is zero from the first rising edge of ``bus_clk`` after the pin falls. The core domain keeps parsing.
     - The word on ``pass_in`` at the third rising edge of ``bus_clk`` after the pin rises is the first that is passed on, and it appears on ``pass_out`` after the fourth.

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

The march takes 8,704 cycles after the drain ("Memory BIST" in the plan). The bench run ``test=bist_traffic`` of run top-route-2 saw ``done`` 8,774 to 8,818 cycles after the start command, during traffic, with its polling.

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
     - 394 or 395
   * - ``scan_in[161]`` to ``scan_in[163]``
     - 3, the top's
     - ``bus_clk``
     - 362 or 363

The lengths come from the chain lists that the flow writes when it stitches the chains (``build/prs_partition/scan/chains.tsv`` and ``build/prs_cluster/scan/chains.tsv``), and all stay under the specification's 400 flops. The platform's scan flop has an inverted output only, so a chain may invert, and the lists give each chain's inversion. In the partition the chains of 283 flops invert and those of 284 do not.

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

``scan_en`` drives a buffer tree in each partition and in the top.

Power, drop and hot spots
-------------------------

Power is taken at SS with the activity of the bench run ``test=virus``, which keeps all six engines busy with eight-label stacks, every extraction used and inverting headers, while the passing bus toggles every cycle. The SRAMs count with the stated 5 mW for each ``fakeram_256x128`` and 3 mW for each ``fakeram_256x64``.

.. list-table::
   :header-rows: 1

   * - level
     - power at the virus workload (mW)
     - run
   * - ``prs_partition``
     - 35.47, of which 27.38 in its SRAMs
     - partition-route-1, run 6 (``runs/signoff.csv``, ``build/so_partition_full/report.json``)
   * - ``prs_cluster``, whole
     - 239.81, the six partitions at 35.47 each and 26.97 in the top's own cells
     - top-route-2 (``runs/signoff.csv``)

The specification allows 3% of static drop on each rail at 1.25 times the virus power, analyzed flat through the partitions. The share of each level at the virus power is 0.3% for the partition and 2.1% for the top.

.. list-table::
   :header-rows: 1

   * - analysis
     - result
     - limit
     - source
   * - flat, both levels, 1.25 times the virus power (299.8 mW) at 0.63 V
     - VDD 12.97 mV (2.06%), VSS 13.89 mV (2.21%), worst at an action SRAM pin of ``u_partition0``
     - 3%
     - ``make flat-ir``, ``build/ir/flat_ir.rpt``, layouts of run top-route-2
   * - the top alone, virus power
     - VDD 2.55%, VSS 2.57%, at the middle of ``u_partition4``
     - 2.1%
     - run top-route-2
   * - the partition alone, virus power
     - 0.16%
     - 0.3%
     - partition-route-1, run 6 (``ir_drop_pct`` in ``build/so_partition_full/report.json``)
   * - hot spots, 20 x 20 um bins at 1.25 times the virus power
     - 26 bins over twice the mean density of the rows, worst 3.11 in ``u_partition2``, in the context-window registers and their shift multiplexers
     - 2
     - ``make hot-spots``, ``build/ir/hot_spots.rpt``, layouts of run top-route-2, and ``runs/hot-spots-1.rst``

Running the virus workload
--------------------------

This section describes ``make virus``, which runs the workload behind the power figures, and is completed together with that target.

Estimates
---------

The following figures are estimates:

- power, static drop and hot spots, because the SRAMs count with stated currents and have a typical view only. The activity also comes from a simulation without cell delays, so glitch power is left out.
- timing of every path that starts or ends at an SRAM, because the SRAMs have a typical view only. They are timed at every corner with that view and a derate of 10%.
- the top's timing in its own sign-off and the timing views above, because they read the partitions through their views, not their netlists. The flat timing across both levels is the check of both.

Not signed off
--------------

The partition passes the sign-off command (run partition-route-1, run 6). The cluster does not. These items stand open in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup at SS in the functional mode
     - -44.0 ps at 10 of 19,256 endpoints, from ``vec_ready`` to the clock gates of the merge's output and skid registers
     - top-route-2
   * - slew
     - 20 pins over the 0.32 ns limit at SS, worst 0.574 ns at a vector repeater and 0.544 ns at passing-bus scan inputs
     - top-route-2
   * - static drop of the top alone
     - 2.55% on VDD and 2.57% on VSS against its 2.1% share
     - top-route-2
   * - hot spots
     - 26 bins over twice the mean, worst 3.11
     - top-route-2, ``make hot-spots``
   * - flat timing
     - setup -42.3 ps at 75 of the top's output ports at SS (``hdrN_ready``, ``cfg_out_data``), and hold -4.5 ps at 3 endpoints of the top at SS, in both modes. FF is met.
     - top-route-2, ``make flat-timing``
   * - partition utilization
     - 51.6% of the core after the clock tree and repair (48.0% placed), against 48%
     - partition-route-1, run 6

The hold slack of the top alone at FF is +5.2 ps (run top-route-2).
