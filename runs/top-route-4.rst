Top routing 4: the top's drop, clock balance and port budgets
=============================================================

Top routing 3 ended with the top's sign-off OPEN: setup -1.9 ps at one endpoint, and the drop at 2.18% VDD and 2.21% VSS against the top's 2.1% share, kept as a fault of the command because the command draws each partition's whole current at one node on its middle row. Flat timing missed by 19.1 ps at four top outputs, and the top's own registers were clocked 16.1 ps after the flat mean at SS. The partition is that of Partition route 2 throughout. The runs below changed the top's flow only.

The drop
--------

The sign-off's model (``runs/top-ir-1.rst``) hangs each partition's current on one node at the centre of its pin box, tied to every pin strap on the row through that centre, so the current runs along the partitions' own 0.12 um M5 pin straps from the nearest M6 rows of the top. We tried M6 straps over that row on the layout of Top routing 3, run 4, adding them to its DEF and solving the sign-off's model of the top alone (``make flat-ir-reconcile``'s loading, which gives that run's figures exactly):

.. list-table:: The top alone in the sign-off's model, layout of Top routing 3 run 4
   :header-rows: 1

   * - straps on each partition's middle row (0.288 um, 0.096 um apart)
     - VDD
     - VSS
   * - none (the sign-off run)
     - 2.178%
     - 2.211%
   * - one pair, VSS below the row and VDD above
     - 1.694%
     - 1.973%
   * - VDD, VSS, VSS, VDD
     - 1.695%
     - 1.713%
   * - VSS, VDD, VSS, VDD
     - 1.563%
     - 1.708%

The flow now draws two interleaved pairs, VSS first, on each partition row's middle (``flow/prs_cluster/2_pdn.tcl``), with the second pair one spacing further up, because the tool dropped a VSS strap that stood at the minimum spacing from both its neighbours. They run the width of the die, and global routing ended with 0 to 1 tracks over, against 2 to 5 before. The regular M6 pairs must stay clear of them. Set halfway between the rows at first (run 1), the first M6 pair stood 8 um above the core's south edge, and the pass stages in the south-east corner then dropped 12.7 mV on VSS, against 9.1 mV in Top routing 3: the sign-off passed at 2.02% there. The M6 offset is now the smallest that leaves every partition row 0.5 um clear of the regular pairs, which is 0 on this die. From run 2 on, the sign-off reads 1.66% VDD and 1.78% VSS, worst at the sink of ``u_partition2``.

Clock balance against the partitions
------------------------------------

The partition's latency report gave its registers' mean 9 ps later than flat timing found it. The report drove the clock port through the constraints' BUFx2, whose slew slows the whole tree inside, while the top drives each partition pin from a buffer of its own tree. The report now gives a row for each cell that the top may put there, and the tree stage takes the row of the pin's actual driver:

.. list-table:: Partition's mean register clock after its clock port (Partition route 2)
   :header-rows: 1

   * - driver of the clock port
     - SS (ps)
     - FF (ps)
   * - BUFx2_ASAP7_75t_R (the constraints' driving cell, before)
     - 364.9
     - 197.9
   * - BUFx4f_ASAP7_75t_SL (the delay cell)
     - 357.4
     - 195.0
   * - BUFx4_ASAP7_75t_R
     - 361.6
     - 196.5
   * - BUFx8_ASAP7_75t_R
     - 358.9
     - 195.3
   * - BUFx12_ASAP7_75t_R
     - 358.1
     - 194.9

Even so, the top's registers came out later against the partitions after routing than the tree stage had them. In run 3 the tree stage put the six partitions' means -6.9 to +5.5 ps from the top's, and flat timing of the routed layout found them 8.6 to 19.2 ps before it, a shift of 3.0 to 15.1 ps (10.3 on average). The tree stage now aims each partition 10 ps after the top's mean (run 4: +5.5 to +10.3 ps with 1 to 3 delay cells). Flat, the top's mean then lies 0.2 ps before the flat mean at SS, but 10.8 ps before it at FF. Over the whole clock path the top's tree is 1.5% faster at FF against SS than the partitions' (420.8 against 792.8 ps for the top's registers, 433.3 against 793.1 for the partitions'), so a balance at SS leaves the top about 12 ps early at FF.

Port budgets
------------

The constraints count port budgets from the register nearest the mean clock arrival, and they pick it as they are read. The finish stage read them before the extracted parasitics, and picked ``u_config_unit.in_data_q[14]``, whose clock came 44 ps ahead of the mean once the parasitics were in. In run 2 the flow then read +11.6 ps of setup where the sign-off found -40.8 ps at 32 endpoints behind ``vec_ready``, and its hold repair had put two hold buffers on that input. Each stage after the tree now reads the constraints once its parasitics exist and reads the parasitics again after them (the tree stage estimates them before it reads the constraints).

Flat timing at FF still missed hold at 348 vector outputs by up to 7.4 ps in runs 4 and 5, while the top's own timing gave ``vec_data[127]`` 23.3 ps. Flat timing takes the reference register from the flat mean, which at FF is clocked 12 ps later than the top's reference and shares less of the tree with the merge's output registers, so 18 ps less of the common path's pessimism comes off. The finish stage's repair now holds the vector outputs to a budget 40 ps stricter than the constraints' own (run 7). Their setup leaves 500 ps to the outside and is not at stake.

Slew and the port buffers
-------------------------

Run 1 failed the electrical check on 23 pins of the scan enable tree, up to 0.378 ns, and on ``cfg_out_ready``, which met a gate with no buffer between. With the scan enable held at 0 by the functional constraints, the flow's timer gives the tree the slews of a constant net: 184 ps at ``rebuffer23923/A`` where the free net reads 399 ps. The tree stage's limits repair, the finish stage's detection of nets over the limits and its repair on extracted wires now run with the scan enable free. The route stage's repair had hung a gate of the configuration unit straight on the wire from ``cfg_out_ready`` to its buffer, so the placement stage now holds every wire from a port to its buffer, except the top's own scan inputs, which stitching buffers again. The electrical check passes from run 2 on.

The last picoseconds
--------------------

The finish stage's repair on extracted wires ends a few picoseconds over met (+3.2 ps in run 4), with its later rounds taken back, and the sign-off read the same layout 5 ps worse. A last step moves every cell on a path within 12 ps of met to the SLVT cell of the same size, which has the same footprint, so no wire moves. Hold buffers and clock gates keep their cells, and a swap that breaks hold is taken back (none was). It moved 29 cells in run 5 and 71 in run 7, but most cells on the worst paths were SLVT already. Run 6 relaxed the repair's temporary slew limit from 288 to 304 ps, gave the same figures to the digit, and was dropped.

The reset gate's way
--------------------

The miss left in run 7, -1.5 ps from ``core_rst_n`` to ``hdr5_ready``, runs from the ``core_rst_n`` pin on the north edge (224.7, 370.1 um) down to the core reset synchronizer's bypass gate in the middle of the die (215.2, 184.1 um) and back out to the ready gate at ``hdr5_ready`` (0.1, 346.8 um), under the specification's 550 ps port to port. The gate's net to the six ready ports ran south-west to the west edge at 131 um and then north along it, and every cell on the way was SLVT already. From the middle of the die the way to ``hdr5_ready`` was about 100 um longer than the way to ``hdr0_ready`` (121.0 um). Run 8 puts the synchronizer, and with it the bypass gate and the reset network's inverters, at 234 um, midway between ``hdr0_ready`` and ``hdr5_ready``, so the way from the ``core_rst_n`` pin through the gate to either end is about the same (463 um by Manhattan distance, against 563 um to ``hdr5_ready`` before). The bus reset synchronizer stays at the middle. Run 8 was laid out first on a copy of the flow with four threads and then in the working build with eight, and the two final layouts are the same file.

Runs
----

.. list-table:: Flow and sign-off figures (setup at SS, hold at FF; sign-off from ``--only slack,electrical`` unless noted)
   :header-rows: 1

   * - run
     - change
     - flow setup, hold (ps)
     - sign-off setup (ps)
     - electrical
     - sign-off drop VDD, VSS
     - flat top mean SS, FF (ps)
     - flat timing
   * - 1
     - row straps, M6 halfway, latency by driver
     - +11.9, +9.5
     - +6.0
     - 23 slew pins, 1 port unbuffered
     - 1.66%, 2.02%
     - +4.8, -0.6
     - met
   * - 2
     - M6 from the core edge, port wires held, scan enable free
     - +11.6, +4.6
     - -40.8 at 32 endpoints
     - pass
     - 1.66%, 1.78%
     - +11.9, -3.8
     - SS setup -33.5 (25), FF hold -1.4 (3)
   * - 3
     - constraints read after the parasitics
     - -6.6, +6.3
     - -8.4 at 2 endpoints
     - pass
     -
     - +11.9, -3.6
     - SS setup -8.5 (2)
   * - 4
     - partitions aimed 10 ps after the top
     - +3.2, +7.3
     - -1.8, -1.3
     - pass
     -
     - -0.2, -10.8
     - FF hold -7.4 (348)
   * - 5
     - SLVT swap within 12 ps
     - +3.2, +5.6
     - -1.8, -1.3
     - pass
     -
     - -0.2, -10.8
     - FF hold -7.4 (348)
   * - 7
     - vector outputs held 40 ps stricter
     - +3.1, +2.2
     - -1.5 at 1 endpoint (whole run)
     - pass
     - 1.66%, 1.78%
     - -0.2, -10.8
     - func met at SS and FF; shift FF hold -3.6 (3)
   * - 8
     - core reset synchronizer at 234 um
     - +10.5, +6.6
     - +2.2 (whole run)
     - pass
     - 1.65%, 1.77%
     - -3.9, -5.6
     - func met at SS (+9.5) and FF; shift FF hold -4.5 (3)
   * - 9
     - views check hold at scan inputs; delay cells chosen per partition, aimed 5 ps after the top
     - +11.5, +6.3
     - +3.8 (whole run)
     - pass
     - 
     - -0.3, -3.0
     - met in both modes at SS and FF
   * - 10
     - the partition of Hot spots 4; vector and passing repeaters spread
     - +10.5, +7.8
     - +9.2
     - pass
     - 
     - -4.4, -2.5
     - met in both modes at SS and FF

Runs 2 and 3 had no overflow after global routing, runs 4, 5 and 7 one track (the same route stage), run 8 five in all, run 9 two and run 10 three. Runs 1 to 5 ran on intermediate states of the flow; run 5 is commit ``9df5c23``, run 7 ``d52e944`` and run 8 ``e3f662d``.

Not checked
-----------

Run 7 (commit ``d52e944``) ran the sign-off whole:

::

    OPEN  slack        44 of 45 items passed
          fail output_setup/func/SS: -0.001531 ns (at least 0), core_rst_n to hdr5_ready
    PASS  ir           drop/VDD: 1.6568 % (at most 2.1); drop/VSS: 1.7757 % (at most 2.1), at u_partition2
    FAIL  record       cell_area_um2: 9517.2, recorded as 9222.1 (within 184)
    SIGNOFF FAIL prs_cluster (not signed off): 28 passed; failed: record; open: slack

The record check failed on the cell area, which the ECO's hold buffers and the new cells raised, and the figure was recorded again (``--only placement,size --record``). Hold at FF is +2.3 ps at sign-off, at a scan link in the configuration unit, against +9.0 ps in Top routing 3. Power is 249.2 mW and the signal wires 1.864 m.

The remaining miss runs from ``core_rst_n`` on the north edge to the reset gate in the middle of the die and on to ``hdr5_ready`` at the top of the west edge, under a 550 ps port-to-port budget. Its net from the gate to the six ready ports runs south-west to the west edge at 131 um and then north along the edge to 347 um, about 100 um longer than a tree that branches at mid-height, and every cell on it is SLVT already. Not done: a tree for that net from the reset gate, built by location like the reset networks.

Runs 1 to 5 ran only the sign-off's slack, electrical, power and drop checks, and the project's flat timing and skew. The flat drop and hot spots were run on runs 7 and 8, and the virus workload on run 7 only (in ``make signoff``, ``runs/make-signoff-2.rst``). Run 6 was not signed off. Run 8's whole sign-off gave 29 checks passed and failed only the record check, on the cell area (9,040.5 um2 against the 9,517.1 recorded from run 7), which was recorded again (commit ``2a2cb89``)::

    PASS  slack        45 of 45 items passed
    PASS  ir           drop/VDD: 1.6535 % (at most 2.1); drop/VSS: 1.7721 % (at most 2.1), at u_partition2
    FAIL  record       cell_area_um2: 9040.5, recorded as 9517.1 (within 190)
    SIGNOFF FAIL prs_cluster (not signed off): 29 passed; failed: record

Setup is +2.2 ps at SS (``u_partition4/vec_data[15]`` into the merge) and hold +7.0 ps at FF, power 248.6 mW, 60,907 cells with 12.0% SLVT. The whole sign-off ran again on the same layout after the figure was recorded (commit ``2a2cb89``) and ended ``SIGNOFF PASS prs_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Flat timing in shift mode at FF misses hold at three scan inputs into partitions 4 and 5 by up to 3.6 ps in run 7 and 4.5 ps in run 8: the partition's timing views are written in the functional mode and carry no check at their scan inputs, so the top's own timing does not see those paths. All drop figures rest on the SRAMs' stated currents, so they are estimates.

Runs 9 and 10
-------------

Run 9 (commit ``6bb83eb``) mends the two flat misses of run 8 at their causes. The partition's functional constraints now drop the hold check at the scan inputs only outside a views session, so each timing view checks setup and hold at all 24 scan inputs (the views session stops where one lacks them, seen to fail on ``tests/cases/views_scan_hold_dropped.sdc``), and the top's tree stage repairs those paths in shift mode. The tree stage tries ten delay cells, from about 10 to 25 ps, before each partition's clock pin and keeps the one that brings the partition's registers nearest 5 ps after the top's mean (one cell of about 15 ps had left them 8.6 to 13.4 ps after it, aimed at 10). The partition's layout did not change (the same DEF, netlist and GDS). Its whole sign-off ended ``SIGNOFF PASS prs_cluster: 30 passed`` (setup +3.8 ps, hold +5.7 ps, power 248.11 mW, cell area 8,980.9 um2, record within 2%). Flat timing met in both modes at SS and FF, the flat skew check met (64.7 and 44.9 ps; the top's mean -0.3 ps at SS and -3.0 ps at FF), the flat drop read 2.114% VDD and 2.150% VSS at 1.25 times the virus power, and the top alone as the sign-off loads it reproduced the run's drop within 10%. The hot-spot check read 16 bins over, worst 2.44.

Run 10 (commit ``a1ead05``) lays the top out around the partition of Hot spots 4 with its vector and passing repeaters spread (``runs/hot-spots-4.rst``). Its whole sign-off and the project's checks are those of ``make signoff`` (``runs/make-signoff-3.rst``).
