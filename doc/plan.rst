Plan of the parser cluster
==========================

The cluster parses the packet headers of six 100GbE ports for one sixteenth of a 9.6 Tb/s switch. It is built in ASAP7 at 1.0 GHz as six identical hardened parser partitions (``prs_partition``) under one top level (``prs_cluster``). Each partition owns one port. It takes a 512-bit header window per packet, walks a programmable parse graph one state per cycle, and returns a 768-bit header vector of 48 16-bit slots. The top merges the six vectors onto one output, turns configuration packets into table accesses, and carries another block's 544-bit bus from the south edge to the north edge on its own clock.

The ports, the table formats, the parse rules and the outcome of each collision are given in the interface specification, "Interface of the parser cluster", and are not repeated here.

We plan for about 26,000 cells in each partition and about 13,000 in the top, 170,000 placed cells in all, with 24 SRAMs. The top's named structures already come to more than that, and we will correct its planned size after the first synthesis.

Units and sizes
---------------

Each unit is one module, in a file of its name under ``rtl/``. The SRAMs, the clock gates and the reset synchronizers sit behind wrappers (``prs_sram_transition``, ``prs_sram_action``, ``prs_clock_gate``, ``prs_reset_sync``).

The estimates below assume ``EXTRACTIONS_PER_STATE`` = 4. Flops are counted from the storage each unit must hold. Other cells are estimated from the width of the selects (a 64-position byte select of 16 bits is about 1,000 two-input select equivalents).

Partition:

.. list-table::
   :header-rows: 1

   * - unit
     - holds
     - flops
     - cells
   * - ``prs_window_buffer``
     - input register at the west edge, a two-entry queue and the windows of both contexts (5 x 512 bits), arrival order
     - 2,570
     - 2,650
   * - ``prs_lookup_select``
     - context window select, 16-bit lookup field and 8-bit length byte, each selected over 64 byte positions, offset adds, window checks, key registers
     - 30
     - 2,800
   * - ``prs_engine``
     - two contexts (about 32 bits each), read registers for both banks (2 x 192), key compare, next-state select, stack index, bank steering
     - 450
     - 2,700
   * - ``prs_extractor``
     - four lanes, each a 16-bit select over 64 byte positions and a slot decode
     - 100
     - 5,400
   * - ``prs_header_vector``
     - one vector of 48 x 16 bits with slot valid bits for each context, and the lane selects into it
     - 1,630
     - 4,800
   * - ``prs_vector_output``
     - one finished vector and status for each context, the beat register
     - 1,930
     - 2,800
   * - ``prs_table_port``
     - 128-bit transition staging register, action word, command and response, partition registers
     - 300
     - 1,000
   * - ``prs_mbist``
     - address, element and bit counters, compare
     - 60
     - 800
   * - clock gates
     - about 120 gates, one for each register bank
     -
     - 120
   * - clock tree, hold buffers, timing repair
     -
     -
     - 3,000
   * - total
     -
     - 7,070
     - 26,000

The extractor lanes set most of the area. Each lane costs about 1,350 cells in ``prs_extractor`` and about 750 more in the selects of ``prs_header_vector``, about 2,100 cells in all. We plan four lanes and accept three to six after trial synthesis. Note that the 64-bit action word holds five commands, so six lanes would need a wider action SRAM. Five lanes were built (``EXTRACTIONS_PER_STATE`` = 5, the count nearest 26,000 cells at the first synthesis).

Top:

.. list-table::
   :header-rows: 1

   * - unit
     - holds
     - flops
     - cells
   * - ``prs_vector_merge``
     - six assembly registers (6 x 772 bits), output register and skid stage (2 x 776 bits), 6-to-1 select, round-robin arbiter
     - 6,190
     - 8,600
   * - ``prs_config_unit``
     - request word, packet state, reply builder
     - 250
     - 1,200
   * - ``prs_pass_pipe``
     - two stages of 544 bits on ``bus_clk``
     - 1,088
     - 1,150
   * - ``prs_reset_sync``
     - two synchronizers of two flops each, outside the scan chains
     - 4
     - 10
   * - port buffers
     - one for each switching port: 3,084 window, 777 vector, 136 configuration, 1,088 passing bus
     -
     - 5,100
   * - repeaters and clock tree
     -
     -
     - 1,600
   * - total
     -
     - 7,530
     - 17,700

The top's port buffers (about 5,000) and the merge's 6,190 flops alone exceed the 13,000 cells planned for it. The estimate of 17,700 stays under the specification's ceiling of 26,000 cells for the top's own logic. We will correct the planned figure from the first synthesis.

Cell areas are taken from the kit's cell LEF: a scan flop (``SDFHx1``) is 0.36 um2, and the mix of selects, gates and buffers (``AO22x1`` 0.13, ``AO222x2`` 0.17, ``NAND2x1`` 0.09, ``BUFx2`` 0.07 um2) averages about 0.13 um2. A partition then holds 7,070 x 0.36 + 18,930 x 0.13, about 5,000 um2 of cells.

Parse engine and the transition loop
------------------------------------

Each bank of a partition is a ``fakeram_256x128`` transition SRAM (keys and next states) and a ``fakeram_256x64`` action SRAM (extraction commands), read at one address. Keys are compared in flops, with no CAM.

Two packets are in flight, one in each context. The transition loop is two cycles long, and the contexts issue their SRAM reads on alternate cycles. The engine therefore advances one state a cycle.

- Cycle 1. The SRAMs deliver the entries read at the last edge. ``prs_lookup_select`` adds the header offset to ``lookup_offset``, selects the 16-bit lookup field from the context's window, masks it, and selects the length byte. The entries, the field and the length byte are registered.
- Cycle 2. The engine compares the field with the three keys, selects the next state, checks for the end of the packet and the error conditions, adds one to the stack index on continue, and steers the next address to the bank that must read it. The address reaches the SRAM pins before the edge. The next header offset (offset plus header length) is added in the same cycle, off the address path.

Copies of a VLAN or MPLS stack alternate between the banks at one address. While copy k is compared, copy k+1 is read ahead from the other bank, and dropped at the bottom of the stack. The bank of the read-ahead does not depend on the compare, which keeps that decision off the address path. The cost is that any other successor of a stack copy must sit in the same bank as the copy. The table builder stores exit states and the start state in both banks, and the engine ends a packet with ``TABLE`` status if a table breaks the rule.

A context that cannot issue in its slot keeps its next reads and issues them in its next slot, while the other context goes on. This happens when a configuration access takes the SRAMs at that edge, and when a context finishes while its slot in ``prs_vector_output`` is still full. No stall holds the whole engine.

``prs_extractor`` writes the fields of each used command into the context's vector in cycle 2, at slot plus stack index. ``prs_vector_output`` keeps one finished vector for each context and sends them as two 384-bit beats in the order in which the windows arrived. The interface specification gives the parse rules and statuses ("Parsing"), the timing seen at the ports ("Timing of the engine") and the beat order ("Header vectors").

Throughput
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - figure
   * - demand of one port
     - 100 Gb/s of 64-byte frames with 20 bytes of preamble and gap: 100e9 / (84 x 8)
     - 148.8 Mpps
   * - one partition
     - a five-header packet in five cycles at 1.0 GHz
     - 200 Mpps
   * - partition to top
     - two beats a vector, one beat a cycle
     - 500 Mpps
   * - demand of the cluster
     - 6 x 148.8
     - 893 Mpps
   * - cluster output
     - one vector a cycle
     - 1,000 Mpps

A packet of n states takes n cycles of its partition. At line rate a frame of L bytes lasts (L + 20) x 0.08 ns. A packet of n states therefore keeps up when L is at least 12.5 n - 20 bytes. Five states fit any frame. An 11-state packet (Ethernet, eight MPLS labels, IPv4, TCP) needs at least 118 bytes, and shorter ones are held back by ``hdr_ready``. The window queue absorbs short bursts.

The ``+test=throughput`` run measures both figures and prints them as ``FIGURE port_mpps`` and ``FIGURE cluster_mpps``. The specification's goals are 200 Mpps a port and 893 Mpps for the cluster.

Configuration and test
----------------------

Configuration
~~~~~~~~~~~~~

Software writes and reads tables and partition registers through request packets on the 64-bit ``cfg_in_*`` stream. ``prs_config_unit`` checks each packet, forwards it to its partition on ``cfg_req_*`` and builds the reply from the partition's response words. The unit handles one packet at a time. The formats, the checks and the order of replies are in "Configuration packets" and "Commands to a partition" of the interface specification.

A table write takes both SRAMs of one bank at one edge, so a state read sees either the old or the new entry as a whole. The transition word crosses from the datapath to the engine channel 64 bits a cycle into a 128-bit staging register beside the transition SRAMs, in the order in which the packet carries it. This halves the wires through the gaps beside T0 (see "Floorplan"). The write itself still happens at one edge.

The ``enable`` bit resets to 0, because the tables hold nothing valid after power-up or a core reset. Clearing it stops new windows only. Packets already accepted are still parsed and sent. Software writes all tables, then sets ``enable``.

Memory BIST
~~~~~~~~~~~

``prs_mbist`` marches the four SRAMs of its partition in parallel. A BIST start clears ``enable``, lets the partition drain, and then runs the march given in "BIST" of the interface specification. It takes 10 x 256 operations for the first six elements and 8 x 256 x 3 for the last, 8,704 cycles in all, about 8.7 us at 1.0 GHz after the drain. On an idle partition the march starts six cycles after the edge that takes the BIST start request, so ``done`` is set 8,710 cycles after that edge. While a BIST is pending or running, table accesses, register writes and a second start get ``BUSY``, and status reads are served.

The last element of the march accesses each pair of addresses that differ in one bit back to back. An open transistor in a decoder gate leaves its output floating, so the word line of the previous access stays on. Such parts passed a plain ascending address test and failed a test that alternated addresses, and the floating node held its level for seconds, so the fault acts as a memory of the last address at any clock rate (the report on CMOS stuck-open faults in ROM decoders, sections II and III). A march with only ascending and descending passes would miss it.

The kit's SRAM model ORs each write into the old word and starts at X. All simulations use the models in ``sim/`` instead, with the same ports, plain overwrite, and X on the read port when the SRAM is not enabled and after a write. The RTL uses read data only in the cycle after it requested it.

Scan
~~~~

The design has full scan with chains of at most 400 flops, each chain in one clock domain. The scan ports are declared in the RTL, and the chain counts are fixed in ``rtl/prs_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - flops (estimate)
     - flops a chain
   * - partition
     - ``core_clk``
     - 24
     - 7,070
     - 295
   * - top
     - ``core_clk``
     - 17
     - 6,440
     - 379
   * - top
     - ``bus_clk``
     - 3
     - 1,088
     - 363

Note that the top's core chains are 95% full. If the first synthesis gives the top more than 6,800 core flops, ``TOP_CORE_SCAN_CHAINS`` must grow, and with it the cluster's scan port width.

The flops of the ``bus_clk`` chains line the south and north strips. They are ordered west to east along the south edge and back east to west along the north edge, and the order is cut into three chains of 362 and 363 flops. Every scan port is on the north edge, and those of these three chains stand 214 to 235 um from its west end, so a chain that starts or ends in the south strip crosses the die to reach its port. On the final layout of Top routing 3 (run 4), four links cross the die, each 367 to 370 um high. Their lengths are Manhattan distances between pin and cell centres:

- the scan input and scan output links of the chain that lies in the south strip, 604 and 453 um
- the scan input link of the chain that turns at the east end, 434 um
- that chain's turn at the east end, 368 um

Each of the four carries 5 to 11 buffers on that layout. The chain in the north strip has no such link, and its port links along the edge are 65 and 214 um. Every link from one flop to the next, other than the turn, is under 20 um.

A scan input that hangs on a held passing-bus wire adds a stub the length of the link, which repair cannot reach (0.544 ns of slew at a passing-stage scan input in Top routing 2). Each such input gets a buffer beside its driving flop, and repair buffers the link behind it. The new top has 543 of them, to be confirmed by the release run.

Each register bank is clocked through ``prs_clock_gate``, which holds one ``ICGx1_ASAP7_75t_R``. Its test enable is tied to ``test_mode``, so every gate is open through shift and capture. The flops have no asynchronous reset. The only exceptions are the four flops of the two reset synchronizers, which are also the only flops outside the chains. In test mode the synchronizers are bypassed and the tester drives the resets directly.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``core_clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns
     - the partitions, the merge, the configuration unit
   * - ``bus_clk``
     - 0.952 ns (1.05 GHz), asynchronous to ``core_clk``
     - 10 ns
     - the passing bus stages only

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Setup is timed at SS, 0.63 V, 100 C, and hold at both corners, with 5% early and late derates on cells and nets. The SRAMs have only a typical view. They get a 10% derate, and the figures that rest on their timing or power are estimates.

No data crosses between the two clocks. The only asynchronous inputs are the two resets.

Core skew must stay within 100 ps over the top's and the partitions' registers together. We share it as follows:

- 40 ps among the registers of one partition, about its clock pin plus the partition's insertion delay.
- 30 ps among the six partition clock pins. The top's tree drives them with equal latency.
- The top's registers must fall within the same 100 ps window, about the mean arrival of all registers.

The top's tree balances each partition's clock pin to the partition's mean register arrival, not to its latest register. Flat timing counts the port budgets from the mean arrival of all registers, and most of them are the partitions', so the top's own registers must sit at that mean. A partition view gives its latest register as the insertion delay, and a tree balanced to that clocks the top's registers late against the flat mean. Each partition therefore reports the clock arrival of its registers at its finish, at SS and FF, behind each buffer that the top may put before its clock pin (the slew of that buffer moves the whole tree inside by up to 7 ps), and the top's tree builder reads copies of the partition views whose clock tree paths are shortened to that mean. Only the tree builder reads the copies. After the tree, delay cells go before each partition pin until the partition's mean, for the pin's actual driver, lies 10 ps after the top's own, because after routing the top's registers came out about 10 ps later against the partitions than the tree stage estimated.

The top's tree speeds up about 1.5% more from SS to FF than the partitions' do, so a balance at SS leaves the top's registers about 11 ps ahead of the flat mean at FF (Top routing 4). The vector outputs, whose hold at FF suffers from that, are repaired against a hold budget 40 ps stricter than the constraints'.

The flat skew check also reports the top's mean arrival against the flat mean, and fails beyond 5 ps either way. On the layouts of Top routing 2, whose tree balanced to the latest register, it reads +32.0 ps, and on Top routing 4 -0.2 ps at SS and -10.8 ps at FF.

The SRAM clock pins hang on the register tree that drives their inputs, not on a separate macro tree, to keep the hold repair at the SRAM pins small.

Each reset goes through a ``prs_reset_sync`` of its own, which asserts at once and releases on the second or third edge after the input rises (the second when the input rises at least a recovery time before an edge). Both stand in the middle of the vertical channel at mid-height. The core reset's second stage launches a one-cycle path to a gate at every handshake port and partition pin, and at the middle of the die the farthest gate lies 340 um away, against 520 um under the ``core_rst_n`` pin, where the ready ports missed by 43 ps. The synchronized core reset drives the top's logic and the six partitions' ``core_rst_n``, which they use as a synchronous reset. It also gates ``hdrN_ready``, ``cfg_in_ready``, ``vec_valid`` and ``cfg_out_valid`` at the ports, so no transfer happens from the moment ``core_rst_n`` falls, even with the clock stopped. What each reset does is stated in "Resets" of the interface specification.

Floorplan
---------

Partition, 200.66 x 100.71 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for about 2:1 and 48% utilization, counting standard cells, taps and SRAMs, because the extractors are bound by their wires. The first estimate, 5,000 um2 of cells from "Units and sizes" and 4,213 um2 of SRAMs, gave 196 x 98 um. The outline is now derived from the routed partition at the RTL freeze (Partition route 1, run 6).

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - SRAMs
     - 2 x 16.72 x 84 (``fakeram_256x128``) + 2 x 16.72 x 42 (``fakeram_256x64``)
     - 4,213 um2
   * - cells, taps and SRAMs
     - after the clock tree and repair, at the RTL freeze
     - 9,614 um2
   * - core at 48%
     - 9,614 / 0.48
     - 20,030 um2
   * - core in whole sites and rows
     - 3,706 sites of 0.054 um by 371 rows of 0.27 um
     - 200.12 x 100.17 um (2.00:1)
   * - die
     - core plus one row height (0.27 um) on each side
     - 200.66 x 100.71 um, 20,209 um2

The specification's outline goal is a die of at most 20,400 um2. The same cells, taps and SRAMs fill about 44.8% of the core at placement, before the tree and the repairs. The two action SRAMs stand 1.08 um apart, so that the lowest output pin of the upper one keeps its spacing to the lower one.

The project's floorplan check holds utilization to 43 to 47% on the placed layout and 46 to 50% on the final one, and each gap beside T0 (below) to 7.6 to 8.6 um. It fails on the placed layout of the old outline, which reads 48.2% with gaps of 6.79 and 6.68 um.

A transition SRAM is 84 um tall and blocks M1 to M4, and the partition routes only up to M5, which is vertical. No horizontal wire can cross a column of SRAMs. The SRAMs therefore stand at the east end, from the east edge inward:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - placement
   * - T1, transition SRAM of bank 1
     - 16.72
     - against the east edge, unmirrored, pins facing west
   * - engine channel
     - 20
     - ``prs_engine``, the read registers, the transition staging register, hold buffers
   * - T0, transition SRAM of bank 0
     - 16.72
     - mirrored, pins facing east into the engine channel
   * - action column, both action SRAMs stacked
     - 16.72
     - back to back with T0, unmirrored, pins facing west into the datapath
   * - halo and hold buffers
     - 4
     - a 2 um halo and a 2 um strip kept for hold buffers, as along each SRAM's pin edge
   * - datapath
     - about 126
     - window buffer at the west edge, lookup select, extractors, header vectors, vector output, table port, BIST

The transition SRAMs are 84 um tall in a 100.17 um core, which leaves gaps of 8.1 um south and 8.07 um north of T0. The stacked action SRAMs take 85.08 um (2 x 42 + 1.08) from the same south edge, so the north gap beside them is 6.99 um, and that gap bounds the north crossing. Everything that passes between the engine channel and the datapath runs through these gaps on M2 and M4. The south gap has 168 M4 tracks (8.1 / 0.048) and 225 M2 tracks (8.1 / 0.036), the north one 145 and 194 (6.99 / 0.048 and 6.99 / 0.036). We count half of M2 as usable beside the cells, about 520 tracks for both gaps. The crossing signals are about 230:

- transition staging data, 64 bits each way
- lookup offset, mask and length fields to the lookup select, about 32
- key and length byte back to the engine, 24
- action SRAM address and enables, 2 x 10
- context state, header offset and stack index for the extractors, about 20
- BIST control and fail bits, a few

That is under half of the tracks. With the transition word moved 128 bits at a time it would be about 360 signals, more than two thirds, which is why the table port stages it.

The floorplan check holds the south gap of the action column to the same 7.6 to 8.6 um as the gaps beside T0, and its north gap to the 145 M4 and 194 M2 tracks counted above, which need at least 6.984 um (194 x 0.036). On the placed layout of Partition route 2 the column has 8.13 um south of it, 1.056 um between its SRAMs and 6.984 um north of it, so the north gap holds exactly the tracks counted.

The datapath flows from the window registers at the west edge through the extractors to the vector registers at the south edge. The cells fill about 35% of the datapath.

Pins of a partition:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - tracks
     - used
   * - west
     - ``hdr_*``
     - 514
     - M4
     - 2,086 over 100.17 um
     - 25%
   * - south, under the datapath
     - ``vec_*``
     - 391
     - M5
     - 2,500 over 120 um
     - 16%
   * - north
     - ``cfg_*`` (133), ``scan_*`` (49), ``test_mode``, ``core_clk``, ``core_rst_n``
     - 185
     - M5
     - 4,169 over 200.12 um
     - 4%

The partition's grid has M1 and M2 rails and M5 straps over the whole block, SRAMs included, where the straps join the SRAMs' M4 supply pins. The M5 straps are the partition's supply pins. Signals use M2 to M5.

Top, 449.334 x 370.170 um
~~~~~~~~~~~~~~~~~~~~~~~~~

The six partitions stand in three rows of two, all unmirrored, with 12 um channels between them, which is the specification's largest channel. Partitions 0 and 1 form the south row, 2 and 3 the middle row and 4 and 5 the north row, with the even one in the west column. Strips of top logic surround them.

.. list-table::
   :header-rows: 1

   * - direction
     - sum
     - um
   * - width
     - 6 (west strip) + 200.66 + 12 + 200.66 + 30 (east strip)
     - 449.32
   * - height
     - 22 (south strip) + 3 x 100.71 + 2 x 12 + 22 (north strip)
     - 370.13

Partition origins snap to the 0.048 um pin grid, and the die rounds up to whole sites and rows, so the die is 449.334 x 370.170 um (166,330 um2). The ratio is 1.21:1, wider east to west, and the partitions take 121,254 um2. The specification's outline goal is a die of at most 168,000 um2.

The first outline had an east strip of 24 um and south and north strips of 14 and 16 um. At 24 um the east strip held 3,089 um2 of placed cells in 7,361 um2 of rows, the merge and the repeaters of the vectors that turn into it, and a timing ECO on the routed layout found no room there (Top routing 2). The east strip is now 30 um wide, and the south and north strips 22 um each for the passing stages, the configuration unit and the scan and reset trees.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - holds
     - cells of strip area (um2)
   * - west strip
     - 6 x 370
     - port buffers of the six header windows
     - 230 (estimate) of 2,220
   * - east strip
     - 30 x 370
     - the merge (an assembly register beside each row), the output register and skid stage, the repeaters of the vectors that turn into it, ``vec_*`` pins
     - 3,089 at 24 um (Top routing 2) of 11,105
   * - north strip
     - 22 x 413
     - configuration unit, second passing stage, scan and reset trees, test, clock and configuration pins
     - 500 (estimate) of 9,093
   * - south strip
     - 22 x 413
     - first passing stage, scan and reset trees, ``pass_in`` pins
     - 250 (estimate) of 9,093
   * - channels
     - 12 wide
     - repeaters of the passing bus (horizontal channels), window drops to the east column and the two reset synchronizers (vertical channel)
     -

The cell areas of the new strips are to be confirmed by the release run.

Pins of the top take every second track of their layer, and the last column counts two tracks a pin:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - tracks
     - used
   * - west
     - ports of the west column, each facing its partition's pins
     - 3 x 514
     - M4
     - 2,098 over a 100.71 um row
     - 49% of a row
   * - west
     - ports of the east column, each facing its row
     - 3 x 514
     - M6
     - 1,573 over a row
     - 65% of a row
   * - east
     - ``vec_*``, spread over the rows
     - 777
     - M4
     - 7,711 over 370 um
     - 20%
   * - north
     - ``cfg_in_*`` and ``cfg_out_*`` (136), ``scan_in`` and ``scan_out`` (2 x 164), ``scan_en``, ``test_mode``, clocks and resets
     - 470
     - M5
     - 9,361 over 449 um
     - 10%
   * - north
     - ``pass_out``
     - 544
     - M7
     - 7,020 over 449 um
     - 15%
   * - south
     - ``pass_in``, each bit below its ``pass_out`` bit
     - 544
     - M7
     - 7,020
     - 15%

Routing over the rows
~~~~~~~~~~~~~~~~~~~~~

The partitions use M1 to M5, and the top routes up to M7. A 12 um channel has only 437 tracks on M4 and M6 together (250 + 187), while each partition sends 391 vector wires from its south edge. The vectors therefore cannot run in the channels. They rise to M6 at their pins and run east over the partition rows to the east strip. The south row's vectors leave their pins into the south strip, where the router runs them on M2 and M3, so each one with more than 100 um to the vertical channel repeats halfway along the strip. The windows of the east column enter on M6 pins, cross the west partition and drop in the vertical channel to the east partition's west edge.

A row is 100.71 um tall, which gives 1,573 M6 tracks (100.71 / 0.064).

.. list-table::
   :header-rows: 1

   * - over
     - signals on M6
     - share before straps
     - with straps at 157 tracks
   * - a west partition
     - 514 windows + 391 vector wires = 905
     - 58%
     - 68%
   * - an east partition
     - 2 x 391 vector wires = 782
     - 50%
     - 60%

The power straps on M6 and M7 over the partitions must stay under a tenth of the tracks, 157 M6 tracks in a row and 313 M7 tracks over a partition's width (200.66 / 0.064 = 3,135). A strap of width w takes (w + 0.04) / 0.064 tracks. If the top's global route overflows M6, the fallback is four beats of 192 bits, which takes a port to 250 Mpps and cuts the vector wires to about 200 a partition.

The passing bus runs north on M7 over the partitions, with repeaters in the horizontal channels. It needs 544 of the 7,020 M7 tracks across the top.

Timing budgets
--------------

The transition loop
~~~~~~~~~~~~~~~~~~~

Both cycles of the loop start and end at the SRAMs. A path has 1,000 ps less 30 ps of uncertainty and 30 ps of local skew, 940 ps, against its delay with derates. The stage delays are estimates for RVT cells at SS from the kit's Liberty tables, at a fanout of about four.

Cycle 1, SRAM clock to the key registers:

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - SRAM clock to output, 218 ps in the typical view, with 10% derate
     - 240
   * - lookup fields through a gap to the datapath, about 70 um
     - 50
   * - header offset plus ``lookup_offset``, 6-bit add
     - 120
   * - select decode and fan-out to 16 bits x 64 positions
     - 100
   * - byte select over 64 positions
     - 190
   * - mask
     - 35
   * - 5% derate on the 495 ps of cells and wires
     - 25
   * - setup of the key register
     - 30
   * - total, against 940
     - 790

The context's window is chosen while the SRAM is read and adds nothing here. The key registers sit at the east end of the datapath, which puts the wire to the engine into cycle 2.

Cycle 2, key registers to the SRAM address pins:

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - key and entry registers, clock to output
     - 100
   * - key to the engine channel, about 60 um
     - 45
   * - three 16-bit compares
     - 140
   * - first matching key and next-field select
     - 70
   * - op decode, end and error checks, start state
     - 105
   * - bank steering (the stack index add runs beside the compare)
     - 70
   * - configuration and BIST select
     - 35
   * - wire to the far SRAM pins in the action column, through a gap, about 80 um
     - 60
   * - two hold buffers on the address pins, at SS
     - 80
   * - 5% derate on the 705 ps above
     - 35
   * - SRAM setup, 50 ps with 10% derate
     - 55
   * - total, against 940
     - 795

Each cycle has about 150 ps to spare. The loop paths and the window-to-key path are the long paths of the design. At placement they must be within 5% of the period (no worse than -50 ps) before the flow goes on. If they are not, we first move cells of the path to SLVT within the specification's share, then restructure the RTL.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

At FF an SRAM input needs 50 ps of hold, 55 ps with the 10% derate, plus 8 ps of uncertainty, about 63 ps. The flop that drives it gives about 47 ps from clock to output at FF with its early derate. Each input is about 16 ps short before any clock spread between the flop and the SRAM clock pin.

A partition has 424 SRAM inputs (2 x 138 on the transition SRAMs, 2 x 74 on the action SRAMs). A ``BUFx2`` adds about 15 ps at FF. We expect one or two buffers an input, 400 to 900 in all. We leave room for up to five an input (about 2,100 buffers, 150 um2) beside the SRAM pins, in the engine channel and west of the action column. Cycle 2 above already counts two of them at SS.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition is timed alone with the budgets below, which the partition's constraints use. They follow from the top's port budgets and the wire lengths of the floorplan. Budgets count from the mean clock arrival at the registers, so insertion delay cancels at both levels and only the spread about the mean enters, within the 100 ps skew. The wire delays assume buffered M6 at about 0.5 ps per um with its drivers.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget (ps)
     - derivation
   * - ``hdr_data``, ``hdr_valid``
     - in
     - 600
     - 450 ps at the top pin, a port buffer in the west strip, and up to about 210 um of M6 across the west partition to the east column (about 150 ps together)
   * - ``hdr_ready``
     - out
     - 600
     - the top pin needs it 550 ps after the edge (1,000 - 450). The reset gate and the 210 um back take about 150 ps, and the partition drives it by 400 ps
   * - ``vec_data``, ``vec_beat``, ``vec_status``, ``vec_valid``
     - out
     - 600
     - up to about 330 um east to an assembly register in the east strip, with repeaters in the vertical channel, then setup and uncertainty
   * - ``vec_ready``
     - in
     - 550
     - starts at an assembly register's state in the east strip. Clock to output, the ready logic (about 200 ps) and up to 330 um of wire west (about 150 ps) reach the pin by about 350 ps, and the partition keeps 450 ps
   * - ``cfg_req_data``, ``cfg_req_last``, ``cfg_req_valid``
     - in
     - 500
     - the configuration unit in the north strip is up to about 320 um from the north edge of a partition in the south row. Its registers reach the farthest pin in about 260 ps
   * - ``cfg_req_ready``, ``cfg_rsp_data``, ``cfg_rsp_last``, ``cfg_rsp_valid``
     - out
     - 500
     - the same distance back
   * - ``core_rst_n``
     - in
     - 500
     - the synchronizer in the middle of the die fans out to all six partitions over up to 340 um
   * - ``scan_*``, ``test_mode``
     - in, out
     - 2,000 in ``shift``
     - as at the top, since the 10 ns shift period leaves ample room. In ``func`` they carry no data, ``test_mode`` is held low, and the chain ports are only bounded to one period to keep their wires short

The top's budgets are the specification's: windows 450 ps in and 450 ps on ready, vectors 500 ps, configuration 550 ps each way, passing bus 380 ps, and 2 ns for all ports in ``shift``. A flat timing run across both levels checks that the two sets add up.

The passing bus has two register stages, in the south and north strips, about 350 um apart. With 100 ps from clock to output and about 175 ps of wire, it meets the 952 ps period with room to spare, and arrives at ``pass_out`` two edges after ``pass_in``, within the three cycles allowed.

SLVT cells may be at most 35% of the cells at each level. We map to RVT first and use LVT and SLVT only where a path needs them.

The vector output
~~~~~~~~~~~~~~~~~

``vec_ready`` acts in the cycle in which it is seen. It enters the merge without a register and reaches only the enables of the output and skid clock gates and the two valid flags, so a vector can leave every cycle and a stalled vector is neither lost nor repeated. A registered ``vec_ready`` would tell the merge of a transfer a cycle late, and the merge would either offer the taken vector again or drop ``vec_valid`` for a cycle after each transfer (500 Mpps against the 893 needed).

A clock gate runs ahead of its registers by the depth of the tree behind it. With one output gate and one skid gate for the whole vector, each gate sat at the root of a subtree of about 300 ps along the east strip, and ``vec_ready`` missed the gate enables by 44 ps at sign-off (Top routing 2). The output and skid registers now have one gate for each data slice, the eight 96-bit slices that the merge's select copies already use (``SELECT_COPIES`` = 8), and the flow moves all sixteen gates beside the ``vec_ready`` pin before the tree is built. The tree builder pads the subtree under each gate to the common target, so a gate's clock comes about 285 ps ahead of its registers however few it drives, and it places each gate among its slice's registers again. With the step, ``vec_ready`` met in every run of Top routing 3; without it, it missed by up to 41.7 ps. The flow's timing of the final layout gives its enable paths 16.5 ps to spare. Port and status of the output register load on the free clock with an enable, and those of the skid stage on the first slice's gate. ``vec_ready`` meets at the tree stage and at sign-off (Top routing 3).

Power and IR drop
-----------------

Bumps on a 50 um pitch over the top, alternating VDD and VSS, feed M9 and M8. ``scripts/bumps.tcl`` centres them on the die, as many each way as fit with a 16 um pad at both ends, int((die - 16) / 50) + 1. Over 449.334 x 370.170 um that is 9 x 8 = 72 bumps. The feed points in the top's sign-off configuration follow from the same script and the floorplan's die, and ``make bump-sources`` writes them. M7 and M6 straps carry the current down to the partitions' M5 straps and to the top's rails.

The specification allows 3% of static drop on each rail at 1.25 times the power of the virus workload. Static drop scales with current, so at the virus's own power the limit is 3 / 1.25 = 2.4%. Drops of the two levels add, and we share the 2.4% as follows:

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - reason
   * - partition
     - 0.3%
     - short paths from the M5 straps down to the rails. The routed partition at the RTL freeze dropped 0.16% from its own pins (Partition route 1, run 6)
   * - top
     - 2.1%
     - the longer paths from the bumps, M9 to M6, down to the partitions' pins

Each level signs off at its share, at the virus power. The first split, 0.6% and 1.8%, left the partition well under its share and the top over it. The top alone read 2.55% on VDD and 2.57% on VSS in Top routing 2, still above 2.1%. Broken down by layer (Top IR 1), half of it lay in the partitions' own 0.12 um M5 pin straps, because the sign-off's analysis draws each partition's whole current at one node on the partition's middle row and ties it to the pin straps there.

The top's grid therefore feeds each partition row's middle directly. Two M6 pairs, VSS and VDD interleaved, 0.288 um wide and 0.096 um apart, with the second pair one spacing further up, cross every partition row with its centre on the middle of the partitions' pins. They take about 21 of the 1,573 M6 tracks of a row, which with the regular pairs (12 tracks on each 8.64 um pitch, about 140 in a row) comes to about 161, just over the tenth allowed above. Global routing of the top still ended with 0 or 1 track over. The regular M6 pairs start at the core's south edge, at the smallest offset that leaves each row's pairs 0.5 um clear, so the pass stages in the die's corners keep a pair beside them. In the sign-off's analysis the top then drops 1.66% on VDD and 1.78% on VSS (Top routing 4).

The figure for the requirement is a flat analysis of the whole cluster at 1.25 times the virus power, with 5 mW for each 256x128 SRAM and 3 mW for each 256x64. The SRAMs add 2 x 5 + 2 x 3 = 16 mW a partition and 96 mW a cluster. Power is taken at the slow corner, from the ``+test=virus`` run. Because the SRAM figures are stated rather than extracted, the drop and the hot-spot map are estimates. The flat figure counts for the requirement only once the flat analysis, loaded as the top's sign-off loads it, gives the top's sign-off figure on the same layout within 10%.

The flop banks of the window registers, the header vectors and the merge draw most of the virus current, and clock buffers crowd them. No 20 x 20 um bin of standard cells may exceed twice their average power density. The rule compares a bin with the average at the same load. It therefore holds at 1.25 times the virus power if it holds at the virus power.

The hottest bins lie in each partition's context windows, whose registers and byte multiplexers toggle at every state under the virus (3.09 times the mean in Hot spots 1). Placement spreads cells to an even density, so they stay as hot as their power per area, and padding alone did not bring them under twice the mean without losing the route. Regions sized from power alone (640 um2, Hot spots 2) left their bins at 2.0 to 2.35, because the repair buffers, clock leaves and gates that drive a window may not stand inside its fence and were legalized onto the rows along its edges, which read 2.9 to 4.7 times the mean (the breakdown in Hot spots 3). We place them as follows:

- Each context window's registers and byte multiplexers go into an exclusive region of its own, 63 x 20 um (1,260 um2), from x = 12 um, centred at 30% (context 0) and 70% (context 1) of the core height. A window's registers and multiplexers draw up to 0.88 mW at 1.25 times the virus power, and their drivers about 0.3 mW more; at 1.5 times the flat mean (about 1.2 uW/um2) that needs some 1,000 um2, and the rest is room for the drivers (DR-21). The gap between the two regions is 20.1 um.
- A region's own cells are padded by 8 sites on each side, so that at the placer's target density of 0.50 they spread over most of the region (about 250 um2 of window cells, padded to about 490 um2, cover some 980 um2 at that density). At a density of 0.7 they would cover about 700 um2 and run near twice the mean (DR-27).
- A cell that is not sequential and whose outputs mainly drive one window's group joins that group: after global placement, after its repair, after the clock tree and after the hold repair, following a buffer tree up to four levels to its root. The windows' clock leaves join so and are padded by 4 sites. Clock gates are sequential cells and do not join. The cells that join after the hold repair are only legalized there; the routed stages' repairs and the sign-off time them where they stand (DR-29).
- The shift logic that feeds both windows, three levels ahead of their registers, and the extractor's lane registers with the field multiplexers ahead of them, are padded by 4 sites on each side.
- With the windows spread, a scan enable leaf read 0.370 ns against the 0.32 ns limit (Hot spots 3, layout C), so the tree stage repairs the limits of the scan enable and test mode trees with their ports free of case analysis. The case analysis is set again right after that repair, before any timing or hold repair, and the trees are held from then on (DR-28).

Two top bins were over too, both of repeaters of the long buses:

- The vertical channel's vector repeaters of a west-column partition stood at one height, halfway between the partition's pins and the merge registers that they feed, and the repair buffers behind them with them: 2.54 times the mean in one bin (Top routing 4, run 8). They now spread in the order of their pins over the middle half of that climb. Each wire's length stays the same, since each repeater stays between its pin's height and its loads' (DR-30).
- A passing wire over the east strip crosses no partition, but its repeaters stood at the channels' heights among the merge's cells: 23 in one bin at 2.19 times the mean (Top routing 4, run 8). Those bits spread their repeaters over 80 um about each channel, in the order of their pins and by the same offset in both channels, so the middle segment keeps its length and the outer two change by at most 40 um (DR-31).

Two earlier attempts, with padding alone, are recorded in Hot spots 1, the 640 um2 regions in Hot spots 2, and the first layouts with 1,260 um2 regions in Hot spots 3. With all of the above the flat check read no bin over twice the mean, worst 1.90 (Hot spots 4, estimates on the SRAMs' stated currents). The release run (make signoff 3) reads the same: no bin over, worst 1.90.

Verification
------------

The interface specification comes first, then a reference model in ``model/`` that turns tables and windows into the expected vectors and statuses. The self-checking top-level testbench is written from the specification by someone other than the author of the RTL. It checks each vector against the model and tests each partition where it stands. Each run lasts a few thousand cycles, and all runs together must stay under 40 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``+test=basic``
     - Ethernet, VLAN, IPv4, IPv6, TCP and UDP headers on all six ports
   * - ``+test=stacks``
     - one table with one to eight VLAN tags and one to eight MPLS labels of both parities, back to back before IPv4 and TCP
   * - ``+test=ipv4_options``
     - IHL 5, 6 and 15 at full rate
   * - ``+test=order``
     - mixed 2-, 3-, 5- and 11-state packets and a table loop on one port, with the order of each port checked
   * - ``+test=throughput``
     - five-header packets on all ports, printing ``FIGURE port_mpps`` and ``FIGURE cluster_mpps``
   * - ``+test=virus``
     - all six engines busy with eight-label stacks, every extraction used, inverting headers, the passing bus toggling every cycle
   * - ``+test=config_traffic``
     - table writes and reads during traffic, to entries that packets in flight read
   * - ``+test=bist_traffic``
     - BIST started during traffic and after ``enable`` was cleared, requests during the BIST, status reads
   * - ``+test=core_reset``
     - the core reset alone in mid-traffic, between two words of a configuration packet and during a reply, with an access in the first cycle after it, and once in test mode
   * - ``+test=bus_reset``
     - the bus reset alone with the passing bus toggling, with a word in the first cycle after it, and once in test mode
   * - ``+test=backpressure``
     - ``vec_ready`` and ``cfg_out_ready`` low in patterns, with contexts finishing into a full output
   * - ``+test=ready_drop``
     - ``vec_ready`` high with one vector a cycle, then low for one cycle after each transfer, then low for two cycles after each transfer, with every port's windows waiting. No vector may be lost, repeated or reordered. CI runs it on the RTL, and the sign-off's bench check does not
   * - ``+test=errors``
     - every parse status and every reply status

Short scripts of the project cover what the sign-off command does not:

- a scan shift simulation through each chain of the final netlist at both levels
- a short four-state simulation in which no control output is unknown after reset, or while ``core_rst_n`` is held low with the clock stopped
- a test of the SRAM models: write ones and then zeros to one entry and read zeros, and read X after a write
- a BIST run with a faulty SRAM model, on the RTL and on the final netlist, which must report the failing SRAM and address, and the cluster's run through configuration packets on the final netlists of both levels, healthy and with four faulty SRAMs
- the virus workload on the RTL and on the final netlists of both levels, which writes the activity for power analysis
- a four-state run of ``+test=core_reset`` with SRAM models that lose every word at a core reset, in which tables read back unknown until software reloads them
- flat timing across the hierarchy at both corners
- the flat IR analysis at 1.25 times the virus power and its hot-spot map in 20 x 20 um bins
- the SLVT share at each level
- a check in CI that holds the placed design and the flow's settings to the floorplan and scan targets: utilization, keep-outs, pin sides, macro orientation, chains, routing layers

The rest is the ``signoff`` command, configured in ``signoff/`` for each level and run on the partition first and then on the top. It checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in both modes at both corners with extracted parasitics, port budgets and skew, electrical limits, the layout, the grid and its static drop, DRC and LVS. ``make signoff`` rebuilds both levels from a clean checkout and runs the command and those scripts. CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at each level, the project's own function tests with their bad inputs, the flow of the partition through global placement with ``signoff run --early`` at each level, and the floorplan check.

On the final netlists and layouts of the release run (make signoff 3, commit ``faaec7a``: the partition of Hot spots 4 and Top routing 4, run 10) we ran the sign-off command whole at each level and again with its release bars, the floorplan and target checks, the scan shift through every chain at both levels, both BIST runs, the four-state run, the virus workload, flat timing and skew at SS and FF in both modes, the flat drop and its check against the top's sign-off model, and the hot-spot check. Gate-level simulation of the bench runs on the netlists is the sign-off's own. No timing simulation with delays was run, and no ATPG.

The findings of the design review and the test or run that covers each are kept in "Design review of the parser cluster".

Status
------

The RTL was frozen at commit ``57015a2``. The first full pass of both levels to GDS and sign-off called for no RTL change: every fault it found had its cause in the flow, as the run records say. From here on an RTL change needs a reason from a report, a review or a failing test, and the partition outline below joins the specification's limits. The one change since the freeze splits the merge's output and skid clock gates by data slice, for the sign-off miss on ``vec_ready`` (see "The vector output").

.. list-table:: Sizes at the freeze (Partition route 1, run 6, and Top routing 2)
   :header-rows: 1

   * - level
     - die (um)
     - standard-cell area (um2)
     - utilization
   * - ``prs_partition``
     - 191.70 x 98.01
     - 5,385
     - 48.0% placed, 51.6% final, of a 191.16 x 97.47 um core
   * - ``prs_cluster``
     - 425.41 x 348.03
     - 9,085 of its own, 164,744 cells over all levels
     - 82.6% with the partitions, of a 425.41 x 347.49 um core

Both outlines have since been derived again from these layouts (see "Floorplan"): 200.66 x 100.71 um for a partition and 449.334 x 370.170 um for the top, against the specification's goals of at most 20,400 and 168,000 um2 of die. Their utilization and cell areas are to be confirmed by the release run.

ECO 1: programmable state limit
-------------------------------

Release 1.0 is frozen. Its RTL, bench, model and flow scripts stay as they are, so ``make`` still rebuilds its databases. The first change after it is functional and is made as an ECO on the routed databases, released as 1.1.

The change
~~~~~~~~~~

A packet whose parse does not end runs to the fixed limit of 16 states and holds its context for 16 cycles of the port's time. Software is to bound that for each table set, so the partition gets a ``LIMIT`` register at 0x04 (bits 3:0, reset 15), as "Partition registers" of the interface specification gives it. At 15 packets are parsed exactly as in release 1.0, and the one difference at the ports is that address 0x04 answers ``OK`` where release 1.0 replied ``REGISTER``.

A packet must use one limit from start to end. A plain compare of the 4-bit state count with the live register breaks this: with ``LIMIT`` lowered from 15 to 3 while a looping packet is at index 5, the count wraps at 15 and the packet reports ``LIMIT`` at its 20th state. We considered a ``>=`` compare, which ends such a packet at its next state, at an index that neither limit names. Instead each context captures the limit when its start state issues, and the captured copy travels with the context through the fetch and compare stages, as the state count does. That costs eight flops and keeps the rule exact: a packet ends by the limit that was in force at its start.

- ``prs_table_port`` holds the register. It is writable like ``CONTROL`` and ``START``, so a write while a BIST is pending or running gets ``BUSY``, and a core reset sets it to 15.
- ``prs_engine`` loads ``limit_next`` from the register at a start and from the compare stage otherwise. ``fetch_count`` is the index of the state whose entries arrive in cycle 1, counted from 0 at the start state, so the limit error of each outcome is ``fetch_count == fetch_limit`` and not an end. A count that started at 1 would end a packet one state early at 15 and wrap at 0.
- All three new registers are on the free core clock, as the state count is. ``state_limit`` loads through an enable (the write's decode), and ``fetch_limit`` and ``compare_limit`` load at every edge. No clock gate is added. That compare is made in cycle 1 from two registers, beside the stack and table errors, where release 1.0 compared the count with a constant. It stays off the cycle-2 address path.

The synthesized change
~~~~~~~~~~~~~~~~~~~~~~

The patched RTL synthesizes to 24,954 cells against release 1.0's 24,912, with 6,816 registers against 6,804: the 12 new flops are ``u_table_port.state_limit[3:0]``, ``u_engine.fetch_limit[3:0]`` and ``u_engine.compare_limit[3:0]``. Laid onto the release layout, the router's netlist update finds that of 28,519 inputs of registers, macros and output ports, 15 get another signal. It proves 3,435 nets of the layout equal to nets of the new netlist, and the change comes to 57 new cells (the 12 flops and 45 gates), 6 removed cells and 112 nets with other pins. The two cell counts measure different things. Synthesis maps the whole netlist again, and its total moves by +42 with gates restructured elsewhere, where the update adds only the gates whose signals the layout lacks and removes the 6 that no longer serve (+51).

The twelve new flops join four clock leaves (``clknet_leaf_47`` to ``clknet_leaf_50``), five scan enable nets and one chain, whose length goes from 284 to 296 of the 400 allowed. Each insertion changes one chain link and adds one, so the chain adds 24 nets at most.

The sign-off goals of the ECO follow from these figures, with room for a few repair buffers and for nets that the router moves aside:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - at most 70
     - the 57 cells of the change and up to about a dozen repair buffers (fillers are not counted)
   * - ``cells_moved``
     - at most 0
     - every cell of the release layout is locked while the new ones are legalized
   * - ``nets_rerouted``
     - at most 250
     - the 112 nets with other pins, 4 clock leaves, 5 scan enable nets and up to 24 chain links (145 nets), and up to 105 neighbours that the router may move aside, about two thirds again

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The changes to the RTL, the model and the bench are patches in ``eco/state_limit/``, which ``make`` applies in order to a copy of the sources in ``build/eco/state_limit/src``. The ECO is a chain of scripted steps on the partition's routed release layout, each rerun only when the content of its inputs changes:

1. The patched RTL is synthesized with release 1.0's script and settings.
2. The scan chains of the release layout are traced from each ``scan_out`` port back to its ``scan_in`` port.
3. The target netlist is the new synthesized netlist with its flops swapped to scan flops, as the floorplan stage swaps them, and stitched in the release layout's chain order. The new flops stay off the chains and trees there.
4. On the release layout the fillers come out, an incremental global route is opened, and the router's netlist update brings in the target's logic. Each new flop takes the clock leaf and scan enable net of the nearest flop whose clock comes from the port through buffers alone, and enters that flop's chain just ahead of it. The new cells are legalized with every other cell locked. The incremental global route then gives new guides to the touched nets only, and the detailed router keeps every wire that still serves. Fill goes back as in the release layout.
5. DEF, GDS, netlist, abstract, timing views and SPEF are written as the release stages write them, and the register latency report at SS and FF.

The release layout's worst setup path at sign-off had only 1.9 ps, from ``vec_ready`` to the beat clock gate of the vector output, timed against the gate's early clock. A few ps of clock or wire change would break it, so the ECO keeps the clock tree and every unchanged net's wires. Its own sign-off configuration (``signoff/prs_partition_state_limit.toml``, named ``prs_partition-state_limit``) includes the specification's limits of the partition unchanged, and holds pins, pin order, outline and clock tree frozen against the release layout, with the new flops' clock connections as the only exception.

The top is not laid out again. Its sign-off configuration for the ECO (``prs_cluster-state_limit``) takes the release top layout with the ECO partition's views and GDS. The delay cells ahead of the partition clock pins were chosen from release 1.0's latency report. The ECO's report is compared with it before the top is signed off. Only if a boundary path or the top's mean arrival then fails would the top get a routed ECO of its own. Without one, the top's DEF, netlist and SPEF stay the release files byte for byte, and its configuration freezes nothing: the sign-off's frozen check compares a layout that a fix or an ECO has changed with its start, and a layout compared with itself would prove nothing. ``make eco-top-unchanged`` holds the three files to the release files instead, with a bad case in which one cell has moved one site, and ``make signoff`` fails if they differ. A top ECO that changes the top's layout gets a ``[frozen]`` table again, started at the release top.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

Every bench run of release 1.0 runs on the patched RTL against the patched model. The sign-off allows a bench twelve runs, so ``+test=bus_reset`` and the new ``+test=state_limit`` share one run (``+test=bus_reset,state_limit``), one after the other. The unknown-register probe of ``+test=errors`` moves from 0x04 to an address that stays unused. A new run, ``+test=state_limit``, drives the cluster through configuration packets: every limit from 0 to 15 on a looping table and on stacks, the limit lowered below the index that looping packets in both contexts have reached at every cycle offset, two and three writes meeting packets that wait in the queue, a write during a BIST, a core reset in mid-traffic with the limit lowered followed by the first-cycle checks of the reset values, and read-back of the register. The sign-off's mutant check draws again from the patched RTL.

The project's checks run on the ECO layouts as on the release ones: the scan shift through every chain, BIST on the ECO netlists, the four-state run, flat timing and skew, flat drop and hot spots. ``make signoff`` rebuilds release 1.0's layouts, makes the ECO and signs it off at both levels. Release 1.0's own sign-off stays runnable.

Release 1.2: partition power recovery with spare cells
------------------------------------------------------

Releases 1.0 and 1.1 stay frozen: ``make signoff RELEASE=1.0`` and ``RELEASE=1.1`` rebuild their layouts from the current commit and hold their DEF, netlist and SPEF of both levels to the sha256 on record in ``releases/`` (``make release-files``, whose case with one cell moved must fail). Release 1.2 lays both levels out again from release 1.1's function, to cut the partition's standard-cell power, and puts in the first spare cells, so that the next functional change can be a metal-only ECO.

The flow variant
~~~~~~~~~~~~~~~~

Release 1.2's stages and settings are a variant of their own in ``flow/power``, built into ``build/power`` (``make ... VARIANT=power``). It synthesizes the patched sources that ``make eco-sources`` writes, with release 1.1's synthesis script and settings. A stage that release 1.2 does not change is a link to the release flow's script, which then reads the variant's settings, and those source the release settings and change only what this section gives. Outline, pins, pin order, grid, constraints, uncertainty and derates are release 1.1's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off adds the stated 5 and 3 mW to each SRAM's own view power, so of release 1.1's 37.145 mW per partition 27.386 mW is the SRAMs' and 9.759 mW the standard cells'. The SRAMs' clocks and enables are the locked RTL's, so the work is on the cells. The target is ``power_mw - macro_power_mw`` at the virus workload at most 8.783 mW, 10% under release 1.1, with every limit and margin of release 1.1 kept. The breakdown by class (Power breakdown 1, ``runs/power-breakdown-1.rst``) and what we expect from each:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - expected saving (mW)
     - how
   * - logic
     - 3.675
     - 0.25 to 0.45
     - power recovery after the tree: cells off the critical paths go down in size, which cuts their internal power and the input pins their drivers charge
   * - repair buffers
     - 2.079
     - 0.15 to 0.30
     - the same recovery on buffers, and smaller byte multiplexers under the select nets. Two thirds of their switching drives 28 to 37 multiplexer inputs a net, a load that stays however it is buffered
   * - leakage (all classes)
     - 0.353
     - 0.10 to 0.18
     - SLVT cells (0.233 mW) off the critical paths go to LVT or RVT, which leak 12 and 2 nW against 81
   * - clock tree
     - 1.162
     - 0.05 to 0.15
     - fewer, larger leaf clusters within the clock slew limit, and smaller buffers where the tree has room. Flops draw more at their clock pins with slower edges, so the leaf slew stays near release 1.1's
   * - hold buffers
     - 0.148
     - 0.03 to 0.07
     - the kit's delay cell for hold in place of BUFx2, fewer cells for the same delay. Scan links carry 4 uW of it, so the chains are not stitched again
   * - flops
     - 2.484
     - 0.02 to 0.05
     - flops of drive 2 to 4 off the critical paths go to drive 1. The clock pins' power is set by the RTL's clock gates
   * - port buffers, clock gates, test trees
     - 0.210
     - none
     - every port keeps its own buffer
   * - spare cells
     - none
     - about 0.02 more
     - about 1% of the cells, idle but for their leakage and the spare flops' clock pins

That is 0.6 to 1.2 mW against the 0.976 mW needed, so the recovery has to reach most of the logic and repair buffers, not the leakage alone.

Hot spots
~~~~~~~~~

The hot-spot check divides each 20 x 20 um bin by the cluster's mean standard-cell power density. A cut of 1 mW a partition lowers that mean by about 7%, so a bin that keeps its own power rises by as much: the worst bin, 1.90 in a context-window region, would read about 2.04. The window regions and the extractor lanes hold the byte multiplexers and their selects, where recovery by cell size reaches, so every change is judged by the ratio against the new mean beside the power, on the partition with release 1.1's top and then flat on the final layouts. Where the ratio still rises past 2, the regions and padding are sized again from the new mean.

Spare cells
~~~~~~~~~~~

Each level gets groups of spare cells on a 30 um grid over its logic, so that any logic cell has a group within 25 um, and one more group beside any cell still farther than 21 um when they are placed. A group keeps 5.5 um from the SRAMs' sides, where their pins are, and 3 um from the die edges. In the partition that gives 34 groups. A group holds two INVx1 and one each of BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1 (the kit has no MUX2, and AO22 serves as one with an inverter) and XOR2x1, all RVT, and one SDFHx1 scan flop, 11 cells and a tie, about 1% of the cells in all. The combinational inputs hang on the group's own TIELOx1 and the outputs stay open, and these cells are held through repair. A spare flop has D on the tie and its clock on the free root net when it is placed, so the tree serves it from a nearby ungated leaf, and its scan enable on the enable port, so the stitcher takes it into a chain and the enable tree reaches it. ``make check-spares`` holds a layout's groups to this (``SPARES_ARGS=--before-tree`` on a placed layout), and its case, with a group taken out, a spare input off its tie and a spare flop's clock off its leaf, must fail three times. The spares count in the power.

The top
~~~~~~~

The partition's tree changes its mean latency, and the top's mean clock arrival was already 4.5 ps from the flat mean against the 5 ps allowed, so the top is laid out again from placement with its own spare groups and a tree aimed at the new partition's latency report. Its own cells draw no more than release 1.1's 29.388 mW, within 2%. No cluster total is set.

As built (Power 2)
~~~~~~~~~~~~~~~~~~

The layouts of Power 1 and Power 2 changed the section above as follows.

- Placement takes the routing layers and global routing's reserve (a fifth of each layer) before it starts, and the partition is laid out at four threads whatever ``THREADS`` says, because its placement, tree and routes differ with the thread count.
- The partition's tree aims at 50 ps of slew at the register clock pins, an option of the router's own in ``tools/tree_settings.tcl``: 412 tree buffers against 556, and the registers' mean arrival at SS at 375 ps against 411.
- The five clock gates whose enables come from ports are SLVT and stand beside their port's pin, because with the shallower tree the partition's setup on ``hdr_valid``, as its view gives it to the top, moved from release 1.1's -74.8 ps to -46.5, and the top missed that path into the east column.
- The driver of each such gate's enable drives the gate alone, at four times the drive, and is held through the repairs, since the partition's own budget for ``hdr_valid`` leaves that path slack that no repair spends on speed.
- At the finish, slack beyond 15 ps goes to power on extracted wires, the changed nets are routed again with one repair round, and cells keep LVT or SLVT only on paths within 20 ps. A round that keeps nothing is tried again at a margin 5 and 10 ps larger. After that the finish gives a stronger driver to any pin over the slew limit with the case analysis on ``test_mode`` and ``scan_en`` lifted, gives the spares their planned cells back, and buffers the shift-mode hold ends under the margin once more, at both corners.
- The top's tree builder reaches the partitions' clock pins 50 ps earlier than their mean latency asks, and the delay cells at the pins make up the rest, because the builder balances the pins against the top's latest registers and the pins had come late.
- The goal on standard-cell power is missed: the flow's layout draws 8.959 mW (8.2% under release 1.1, Power 2, layout I), and the best layout, without the gates beside their ports, 8.880 mW (9.0%). The miss stands in ``signoff/pending``.
