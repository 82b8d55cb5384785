Top routing 3: the top on the new outline
=========================================

The top was derived again around the partition of Partition route 2 (200.66 x 100.71 um): a west strip of 6 um, an east strip of 30 um, north and south strips of 22 um and channels of 12 um give a die of 449.33 x 370.17 um (166,330 um2, 1.21:1, goal at most 168,000 um2). The sign-off's bump feed points were generated again for that die (72 bumps, ``make bump-sources``). The runs below are the flow's own figures at SS and FF after each stage, and the last two are whole sign-off runs.

Vector port
-----------

Top routing 2 failed at sign-off with ``setup/func/SS: -0.04401 ns, vec_ready to u_vector_merge.u_skid_gate.u_cell/ENA``. The merge now has an output and a skid clock gate for each data slice (RTL commit ``9815034``).

- With four slices the tree stage still missed by 13 ps, and with eight it met in one run and missed by 41.7 ps in the next. The tree builder pads the subtree under each gate to the common target, so a gate's clock comes about 285 ps ahead of its registers however few it drives.
- The gates enabled from a single input port are now moved beside that port before the tree is built. The tree builder places each gate among its registers again (the final gates stand along the strip from 59 to 291 um), so the step does not keep the gates at the port, but ``vec_ready`` met at every stage of every run since, and the flow's timing of the final layout gives its enables 16.5 ps to spare. Why the step helps was not found.

The bench's ``test=ready_drop`` (ready dropped for one and for two cycles after each transfer, 1,020 vectors checked in port order) passes on the changed merge, as do ``test=backpressure`` and ``test=throughput`` (1,000 Mpps), and the synthesized top is proved equal to its RTL.

Slew on the vector wires
------------------------

The south row's vectors leave their pins into the south strip and run to the vertical channel. The router took them along the strip on M2 and M3: ``vector_wire6037`` had 103 M2 and 77 M3 segments, read 8.3 kohm once extracted (the platform's M6 gives 2.5 kohm for its 208 um) and 0.46 ns of slew.

.. list-table:: Attempts on the vector slews
   :header-rows: 1

   * - attempt
     - result
   * - wires of twice the width on M6 and M7 for the 54 bus wires over 288 ps, routed again
     - some fell under the limit, others rose (6,479 to 8,303 ohm on ``vector_wire6037``); 23 pins over; dropped
   * - all 6,125 bus wires held to M6 and M7 in global routing
     - the first routes overflowed by 248,949 tracks; stopped
   * - the 3,501 vector wires held to M4 and above
     - the same kind of overflow; stopped
   * - the 389 south-row vector wires held to M4 and above
     - one track over, but the east column's windows over ``u_partition0`` detoured and missed by 142 ps after the route; stopped
   * - a repeater halfway along the south strip for each south-row vector with more than 100 um to the channel, and the router's repair on extracted wires with the held nets over the limit opened to it
     - no slew violation in the flow

Other causes found on the way
-----------------------------

- The core reset synchronizer stood under the ``core_rst_n`` pin, 520 um from the gate of ``hdr0_ready``, which missed by 43 ps. It now stands in the middle of the die (340 um at most).
- A scan output buffer hung on a held passing-bus wire read 0.58 ns. Like the scan inputs on those wires (543), it now gets a buffer beside the driving flop.
- The hand-made ECO round of the finish stage had put 1,075 cells into the old east strip and not routed clean. The router's own repair on extracted wires now runs there, and in the 30 um strip it routed with no marker every time (196 to 3,129 cells).
- Repair after the tree may use SLVT, which the top had not used.

Clock balance against the partitions
------------------------------------

The flat skew script now reports the top's own mean clock arrival against the flat mean of all registers. On the layouts of Top routing 2 it read +32.0 ps. The partition's finish reports its registers' mean arrival, and the tree builder reads the partition views shortened to that mean. Two mistakes showed on the way: the first report gave late arrivals (392.0 ps against a middle of 364.9 ps), and a BUFx4 before a partition pin added 32 ps, twice the offsets it was meant to remove. The report now gives the middle of the early and late arrivals, and a BUFx4f in SLVT (15.6 ps) is the delay step.

Runs
----

.. list-table:: Flow figures after the finish stage
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - slew pins over
     - global route overflow
   * - first on the new outline, eight slices
     - -9.6 ps
     - +8.0 ps
     - 23
     - 3 tracks
   * - with the router's repair on extracted wires
     - -10.5 ps
     - +7.4 ps
     - 2
     -
   * - scan output buffer moved off the bus wire
     - -41.7 ps (``vec_ready``)
     - +7.3 ps
     - 3
     -
   * - gates beside their port
     - -7.7 ps
     - +7.1 ps
     - 11
     - 3 tracks
   * - halfway repeaters in the south strip (run 1)
     - -10.2 ps
     - +7.0 ps
     - 0
     - 1 track
   * - middle arrivals and the 15 ps delay step (run 2)
     - -1.5 ps
     - +6.4 ps
     - 0
     - 5 tracks
   * - router's repair to nine tenths of the slew limit, rounds for any gain (run 3)
     - -2.8 ps
     - +8.2 ps
     - 0
     - 5 tracks
   * - the ECO opening every held net over nine tenths of the limit (tried, not kept)
     - -7.5 ps
     - +8.2 ps
     - 0
     - 5 tracks

Sign-off
--------

Three whole runs, on the layouts of the last three rows that were kept:

.. list-table::
   :header-rows: 1

   * - figure
     - Top routing 2
     - run 1
     - run 2
     - run 3
   * - setup at SS (views)
     - -44.0 ps, 10 endpoints
     - -12.6 ps, 2 endpoints
     - -2.6 ps, 4 endpoints
     - -1.9 ps, 1 endpoint
   * - port output setup
     - met
     - -1.2 ps (``core_rst_n`` to ``hdr5_ready``)
     - met
     - met
   * - hold at FF
     - +5.2 ps
     - not read
     - +6.2 ps
     - +9.0 ps
   * - slew pins over 0.32 ns
     - 20
     - 0
     - 1 (0.3233 ns)
     - 1 (0.3233 ns)
   * - the top's drop, VDD and VSS
     - 2.55%, 2.57%
     - 2.17%, 2.21%
     - 2.18%, 2.21%
     - 2.18%, 2.21%
   * - die
     - 148,060 um2
     - 166,330 um2
     - 166,330 um2
     - 166,330 um2

Run 3 (flow of commit ``66a7512``)::

    FAIL  electrical   slew/func/SS: 1 pins over; worst vector_repeater9334/A 0.3233 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.0019 ns (at least 0), hdr3_valid to u_partition3/hdr_valid;
                       1 of 19327 endpoints miss
    OPEN  ir           drop/VDD: 2.1781 % (at most 2.1), 13.7 mV at u_partition2 (106.332, 185.098)
                       drop/VSS: 2.2113 % (at most 2.1), 13.9 mV at u_partition4 (106.332, 297.788)
    PASS  clocks       port_skew/func/SS/core_clk 0.038838 ns (at most 0.05)
    PASS  routing      0 of 67930 signal nets open, 0 violations; drc, lvs, crossings, levels, goals pass
    figures: die_area_um2=1.6633e+05 cell_area_um2=9222.1 power_mw=249.02
             setup_slack_ns=-0.0019 hold_slack_ns=0.008953
    SIGNOFF FAIL prs_cluster (not signed off): 26 passed; failed: electrical; open: ir, slack

The drop is a fault of the sign-off's model of a partition's current (``runs/top-ir-1.rst``), and stays in ``signoff/pending`` as a 'tool:' row with the reconciled flat analysis standing in. The slew pin is a vector wire that the flow's extraction reads under the limit. An ECO that opens every held net over nine tenths of the limit mended it in the flow, but the same run's repair ended at -7.5 ps, so it was not kept. The 1.9 ps of setup and the 3.3 ps of slew were the open misses of the top after run 3.

Run 4 adds one step to the finish stage: the driver of every net that reads within 2% of the slew limit in the flow's extraction takes the SLVT cell of the same size, which has the same footprint and pins, so no wire moves. It moved one driver (``vector_repeater9333``, 319.7 to 311.2 ps at its load in the flow's timing). The whole sign-off run on that layout::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        setup/func/SS: -0.0019 ns (at least 0), hdr3_valid to u_partition3/hdr_valid;
                       1 of 19327 endpoints miss
    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed; clocks, sdc, lvs, routing, crossings pass
    SIGNOFF OPEN prs_cluster (not signed off): 28 passed; open: ir, slack

Every check that fails is on the pending list: the drop as a fault of the command, and setup by 1.9 ps.

Flat across both levels, on the layouts of run 3 (``make flat-timing``, ``make flat-skew``):

- func at SS: setup -19.1 ps at 4 endpoints, the ready outputs of the west partitions (``hdr0_ready``, ``hdr2_ready``, ``hdr4_ready``); func at FF and shift at SS and FF met, hold met everywhere (Top routing 2: -42.3 ps at 75 endpoints and hold -4.5 ps).
- core clock skew 61.2 ps at SS and 43.7 ps at FF (86.9 and 65.3 before). The top's own registers sit 16.1 ps after the flat mean at SS (+32.0 before), against the 5 ps aimed at: the partition's own report puts its registers' mean about 9 ps later than flat timing finds it, and the top's tree moved by about 7 ps between the tree stage and the extracted route.
- the global route ended with 1 to 5 tracks over on a few gcell edges in the channels, which the detailed route closed with no marker, so DR-2 stays open.
