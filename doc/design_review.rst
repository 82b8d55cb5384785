Design review of the parser cluster
===================================

Each row is a fault of the plan that a review showed with a concrete case, and the fix that the plan and the interface specification now carry. DR-1 to DR-10 come from the first review of the plan, before any design work. DR-11 to DR-15 come from a second review of the plan, and their fixes are in "Interface of the parser cluster". DR-16 to DR-20 come from a review of the changes made after the first full pass (the outlines, the vector port, the drop split, the clock latency of the partitions, the flat drop model and the hot-spot regions) by a reviewer who had no part in them and worked from the requirements and the plan. Their fixes are in the plan. DR-21 to DR-26 come from a review of the changed plan itself, by reviewers who had no part in the changes and read only the requirements and the plan. DR-27 to DR-33 come from a review of the hot-spot placement as adopted in Hot spots 4 (the regions of 1,260 um2, the test control trees and the top's spread repeaters), by a reviewer who had no part in it and read only the requirements and the plan. DR-34 to DR-37 come from a review of ECO 1, the programmable state limit, made before the change was planned. DR-38 to DR-45 come from a review of the plan's section on ECO 1 and the changed interface specification, by a reviewer who had no part in the change and read only the requirements, the plan and the specification. That review also worked through cases that hold, listed after the table. P-1 to P-5 come from a review of the plan's section on release 1.2, partition power recovery with spare cells, by a reviewer who had no part in it and read the requirements, that section and the released run records, flow settings and scripts.

A finding is closed when the test or run named for it exists and passes. Bench runs are named by their plusargs (``test=order`` is the run with ``+test=order``), and every one of them runs at both levels in the sign-off's bench check. The project's own tests are named by their scripts, and CI runs each of them. Where no test or run exists yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-1
     - At the bottom of a stack the engine reads the next copy ahead from the other bank and the exit state in the same slot. With IPv4 in bank 0, a double VLAN tag exits from copy 1 and needs copy 2 and IPv4 both from bank 0, so a five-header packet takes six cycles (166.7 Mpps against 200).
     - critical
     - Any successor of a stack copy other than the next copy sits in the copy's bank. The table builder stores exit states and the start state in both banks, and the engine ends a packet with ``TABLE`` status when a table breaks the rule.
     - Bench run ``test=stacks`` (one table, none to two VLAN tags and none to eight MPLS labels before IPv4, with the stack entered in bank 0 on one port and in bank 1 on another, and each burst timed against one cycle a state). ``test=throughput`` shows 200 Mpps on every port for Ethernet, two VLAN tags, IPv4 and TCP.
     - closed
   * - DR-2
     - Each partition sends about 390 vector wires out of its south edge, and a 12 um channel has 437 tracks on M4 and M6. The channel east of a row's east partition would need about 780 (180%), and the south strip about 780 of its 509 beside ``pass_in``.
     - critical
     - The vectors rise to M6 at their pins and run east over the partition rows, 905 of 1,531 M6 tracks over a west partition (59%) and 782 over an east one (51%) before straps. Straps stay under a tenth of the tracks. Four beats of 192 bits are the fallback.
     - Global route of the top with the partition abstracts and the final grid, with the M6 use reported for each row (``runs/top-route-1.rst``: 5% to 41.5% of the 1,531 tracks over a partition). It ends with an overflow of 18 tracks in the east strip, which the detailed route closes with no marker, so the finding stays open until global routing ends with none. Top routing 2 ends with the same 18 tracks on the same east-strip edges. With the east strip at 30 um, Top routing 3 ends 1 to 5 tracks over, and Top routing 4 none in runs 2 and 3, one track in runs 4 to 7, five in run 8, two in run 9 and three in run 10, the release layout (``runs/top-route-4.rst``).
     - open
   * - DR-3
     - Port 0 takes an 11-state packet (Ethernet, eight MPLS labels, IPv4, TCP) in one context and five 2-state packets in the other. The short packets finish first, and ``vec_*`` carries no tag, so downstream pairs vectors with the wrong packets.
     - major
     - The window buffer records arrival order. The vector output keeps one finished vector for each context and releases them in that order.
     - Bench run ``test=order`` (2-, 3-, 5- and 11-state packets and a table loop to the state limit on every port, each vector checked against the model in port order). ``port_mpps`` of ``test=throughput`` is unchanged.
     - closed
   * - DR-4
     - A BIST started with packets in flight shares the single-port SRAMs with the engine, and packets read march words yet leave with ``OK``. After the march, and after power-up, ``hdr_ready`` rises over unwritten tables and each packet runs to ``LIMIT`` (62.5 Mpps, or X in a four-state simulation).
     - major
     - A BIST start stops new windows and waits until the queue, both contexts and the vector output are empty. An ``enable`` bit, 0 after reset and cleared by each BIST, keeps windows out until software sets it.
     - Bench run ``test=bist_traffic`` (windows accepted before the start match the model, the march passes, no window is accepted before ``enable`` is set). ``scripts/run_fourstate.sh`` (four-state run after reset, no control output unknown).
     - closed
   * - DR-5
     - With Ethernet, IPv4 with IHL = 6 and TCP, a fixed IPv4 length of 20 reads TCP at byte 34 instead of 38 and fills the vector with option bytes under ``OK``. Reading IHL in an extra state makes a five-header packet take six states (166.7 Mpps).
     - major
     - A transition entry gives the header length as a constant or from a nibble of a header byte with a scale. The length byte is selected and registered in cycle 1 beside the key, and the offset add is in cycle 2, off the address path.
     - Bench run ``test=ipv4_options`` (IHL 5, 6 and 15 timed at one cycle a state. With IHL 15, TCP at byte 74 ends with ``WINDOW``).
     - closed
   * - DR-6
     - ``core_rst_n`` asserts between two data words of a table write while the host holds the next word. After the release the unit decodes that word as a header and may execute it (a read, or a BIST start that wipes a partition's tables), and a reply cut by the reset runs into the next one.
     - major
     - Request packets are framed by ``cfg_in_first`` and ``cfg_in_last``, replies by ``cfg_out_first`` and ``cfg_out_last``. After a reset the unit drops words until the next first word, and its first reply carries first.
     - Bench run ``test=core_reset`` (core reset between two data words of a table write whose later words look like headers, and again during a reply. Nothing of the cut packet executes, exactly two words are dropped, and the next request gets one correct reply).
     - closed
   * - DR-7
     - With no asynchronous reset anywhere, the synchronizer samples ``core_rst_n`` as data. At power-up with no clock ``hdrN_ready``, ``cfg_in_ready`` and ``vec_valid`` are X, and in mid-traffic ``hdr_ready`` stays high for three edges after the fall, losing 18 windows.
     - major
     - Each reset synchronizer asserts asynchronously and releases on the second or third edge after the input rises (the second when the input rises at least a recovery time before an edge). Its two flops are the only ones with an asynchronous reset and outside the chains, and test mode bypasses them. Its output gates ``hdrN_ready``, ``cfg_in_ready``, ``vec_valid`` and ``cfg_out_valid`` at the ports.
     - ``scripts/run_fourstate.sh`` (``core_rst_n`` low with the clock stopped, at power-up and again with a reply held, and those four outputs are 0). Bench run ``test=core_reset`` with the reset 0.3 ns after an edge while every port offers a window, no transfer after the fall, and in test mode ``cfg_in_ready`` following ``core_rst_n`` with no clock edge.
     - closed
   * - DR-8
     - The kit's SRAM models OR each write into the old word and start at X. Rewriting a next state of 0x2A as 0x15 stores 0x3F, and a march on a healthy SRAM fails, which makes a test with a faulty SRAM worthless.
     - major
     - The project has its own models of both macros, with the same ports, plain overwrite, and X on the read port when not enabled. The RTL uses read data only in the cycle after it requested it.
     - ``scripts/run_sram_model.sh`` (write ones, then zeros, read zeros). ``scripts/run_bist_fault.sh`` (BIST passes with the healthy model and reports the failing SRAM and address with faulty ones, in a partition and in the whole cluster). Its ``--netlist`` option runs the partition cases on the final netlist, where the healthy case and all 11 fault cases pass (``make signoff``).
     - closed
   * - DR-9
     - The top's named structures come to about 14,500 cells before the configuration unit, the clock tree and repair (about 5,000 port buffers, 6,200 merge flops), against 13,000 planned. A partition's 424 SRAM inputs need 63 ps of hold at FF against about 47 ps from their flops, some 400 to 1,000 hold buffers with no room left for them.
     - minor
     - The top's planned size is corrected after the first synthesis. Room for hold buffers is left beside the SRAM pins.
     - First synthesis of each level, with its cell count in ``runs/synthesis-lanes.rst``. The partition's clock tree stage reports its hold repair: 3,907 buffers in the functional mode and 164 in shift mode, most of them on the input ports, whose minimum budget is zero, and the partition routes with 48% placed utilization and no marker (``runs/partition-route-1.rst``).
     - closed
   * - DR-10
     - The claim was that ``hdrN_ready`` and a functional ``scan_out`` cannot meet their output budgets once 300 to 400 ps of clock insertion delay is counted.
     - not adopted
     - None. Port budgets count from the mean clock arrival at the registers, which cancels insertion delay and leaves only the spread about the mean, within the 100 ps skew. The part that held was adopted: scan ports get no functional budget and are timed in ``shift``.
     - Sign-off timing of the port budgets at both levels, in ``func`` and ``shift``, on the routed layouts: ``hdrN_ready`` and the scan outputs meet their budgets at both levels (runs partition-route-1 and top-route-2). At the top the input ``vec_ready`` misses by 44 ps on its way to the merge's clock gates, which is listed in ``signoff/pending`` and taken up in DR-18.
     - closed
   * - DR-11
     - Software clears ``enable`` on a busy partition and then starts a BIST. A cleared ``enable`` also kept the SRAMs unread, so the accepted packets stopped in their contexts and the BIST waited for a drain that never came.
     - major
     - A cleared ``enable`` stops new windows only. Accepted packets are parsed and sent, the partition drains, and the march starts.
     - Bench run ``test=bist_traffic`` (partition 4 has ``enable`` cleared during traffic and a BIST start right after. Each accepted window gives its vector, and the march completes).
     - closed
   * - DR-12
     - Holding the whole engine for a table write lost the SRAM read that the other context had issued, because the write replaced the data on the read port. Holding it when one context's output slot was full could deadlock, since the older packet that the output waited for was held too.
     - critical
     - Each context stalls alone. A context that cannot issue in its slot keeps its reads and issues them in its next slot, while the other goes on. The SRAM model returns X after a write, so logic that uses stale read data fails in simulation.
     - Bench runs ``test=config_traffic`` (table writes at random cycles during traffic, with every vector checked against the model) and ``test=backpressure`` (contexts finishing into a full output). ``scripts/run_sram_model.sh`` (X on the read port after a write).
     - closed
   * - DR-13
     - A core reset that falls close to an edge during a table write can leave a half-written entry, while software expects the tables to survive a reset.
     - major
     - Every core reset leaves the tables undefined. ``enable`` resets to 0, and software rewrites the tables before it sets ``enable``.
     - Bench run ``test=core_reset`` (core resets in traffic and during a table write, then all tables rewritten and ``enable`` set. No window is accepted before that, and traffic then matches the model). ``scripts/run_table_reset.sh`` runs it in four states with SRAM models whose every word turns to X at each reset. Entries read before the reload give X, and the traffic after it gives no X.
     - closed
   * - DR-14
     - A table write or an ``enable`` write during a pending or running BIST had no defined outcome. It could change a table under the march or restart traffic over tables that the march was overwriting.
     - major
     - Table accesses, register writes and a second BIST start to that partition get ``BUSY`` and change nothing. Register reads are served, so software can poll ``BIST``.
     - Bench run ``test=bist_traffic`` (each kind of request during a pending and a running BIST gets ``BUSY``, status reads are answered, the march passes). ``test=errors`` repeats them during a running BIST.
     - closed
   * - DR-15
     - During a live update a packet could read the new transition word of an entry together with its old extraction commands, and leave with ``OK`` and wrong slots.
     - major
     - An entry is both words at one address, written at one edge. A state read sees the old or the new entry as a whole.
     - Bench run ``test=config_traffic`` (an entry that every packet reads rewritten with its two words swapped between variants while packets read it. Each vector matches the model with the old or the new entry, and some vectors overlap an update).
     - closed
   * - DR-16
     - The top alone drops 2.55% on VDD and 2.57% on VSS at the virus power (Top routing 2), over its 2.1% share. A denser M8 and M9 mesh would not help, because the bump script already lays 1.6 um straps on a 6.25 um pitch. On that layout the worst point of both rails is the centre of ``u_partition4``, 14 um from a VSS bump and 40 um from the nearest VDD bumps, so the loss lies below M8 or in the way the partition's current enters the analysis.
     - major
     - No metal is added before the top's drop has been broken down by layer and by the points where each partition's current enters. If a partition's whole current enters at one point, the figure measures that point load and not the grid, and the miss is listed as a fault of the analysis with what was seen, the flat analysis standing in once it agrees with the sign-off (DR-19). Otherwise the M6 and M7 straps over the partitions are set by trial at the grid stage.
     - ``runs/top-ir-1.rst``: each partition's whole current is drawn at one node and tied along the partition's middle row to its 0.12 um M5 pin straps, which carry 8.56 of the worst 16.04 mV, while M6 to M9 carry about 5.5 mV. On Top routing 3 the top read 2.18% and 2.21%, kept then as a fault of the analysis. Top routing 4 feeds each partition row's middle, where the analysis draws the current, with two M6 pairs, and the sign-off reads 1.66% and 1.78% (``runs/top-route-4.rst``); the row is gone from the pending list.
     - closed
   * - DR-17
     - The top's tree took each partition clock pin's insertion delay from the partition view, which gives the latest register. With 35 ps of skew inside a partition its mean register arrives some 17 ps earlier, and flat timing counts port budgets from the mean of all registers, mostly the partitions'. The top's registers therefore launch late, and ``hdrN_ready`` and ``cfg_out_data`` miss flat by 42.3 ps at SS (Top routing 2). Balancing the top to the latest register again repeats the miss.
     - major
     - The top balances each partition pin to the partition's mean register arrival. The partition reports its register arrivals at its finish, at SS and FF, and the tree builder reads copies of the partition views shortened to that mean. The flat skew script reports the top's mean against the flat mean and fails beyond 5 ps. It reads +32.0 ps on the layouts of Top routing 2.
     - ``make flat-skew`` and ``make flat-timing`` on Top routing 3, run 3: the top's mean lay +16.1 ps from the flat mean at SS (+32.0 before), and the partition's own report put its mean about 9 ps later than flat timing found it. On Top routing 4, run 7, with the partition's mean reported behind the pin's actual driver and the pins aimed 10 ps after the top: -0.2 ps at SS and -10.8 ps at FF, because the top's tree speeds up more at FF than the partitions'; on run 8 -3.9 ps and -5.6 ps. With a delay cell chosen per partition pin and the pins aimed 5 ps after the top: -0.3 and -3.0 ps on run 9, and -4.4 and -2.5 ps on run 10, where flat timing meets in both modes at SS and FF (``runs/top-route-4.rst``, ``runs/make-signoff-3.rst``).
     - closed
   * - DR-18
     - One output gate and one skid gate clocked the whole vector, each at the root of a 300 ps subtree along the east strip, and ``vec_ready`` missed their enables by 44 ps at sign-off (Top routing 2). Registering ``vec_ready`` breaks the port instead. The merge learns of a transfer a cycle late, so it offers the taken vector again, or drops ``vec_valid`` for a cycle after each transfer (500 Mpps against 893), or selects all 776 output bits from the ready register across the strip within the same budget that already missed.
     - major
     - ``vec_ready`` still acts in the cycle in which it is seen, straight into the gate enables and the two valid flags. The output and skid registers get one gate for each of the eight 96-bit data slices, beside the slice's registers, so each gate's clock arrives with its own slice. The handshake and one vector a cycle stay as they were.
     - Bench run ``test=ready_drop`` on the changed merge (``vec_ready`` dropped for one and for two cycles after each transfer, with no vector lost, repeated or reordered). CI runs it on the RTL through ``scripts/run_bench.sh`` and sees it fail on a merge that acts on ``vec_ready`` one edge late. It is not in the sign-off's bench check. ``test=throughput`` still reports 1,000 Mpps. ``vec_ready``'s paths meet at the tree stage and at sign-off on Top routing 3 (runs 1 to 3), once the slice gates stand beside the port (DR-23).
     - closed
   * - DR-19
     - The flat drop script already takes M1 to M7 from the platform's resistances and M8 and M9 from the extraction rules, so moving it to the kit's resistances changes nothing. Had it matched the top's sign-off model, the flat figure would be at least 1.25 x 2.57% = 3.21%. It reads 2.21% on VSS (Top routing 2) and was taken as meeting the 3% limit.
     - major
     - The flat figure does not count for the requirement until the flat analysis, loaded as the top's sign-off loads it, gives the top's sign-off figure on the same layout within 10%. Until then the 3% limit stays open in the pending list.
     - ``runs/top-ir-1.rst`` and ``make flat-ir-reconcile``: loaded as the sign-off loads the top, the flat analysis gives every pin voltage of the run within 1 uV. The difference was the solver's partition load, not the resistances. The flat figure at 1.25 times the virus power is 2.23% on VDD and 2.27% on VSS on Top routing 3 (``make flat-ir``).
     - closed
   * - DR-20
     - The new partition core of 200.12 x 100.17 um places at about 44.8%, under the 45 to 51% that the floorplan check held the placed layout to. Its SRAM columns leave 16.17 um for the two gaps beside T0, which cannot both fall within the check's 6.5 to 7.5 um.
     - minor
     - The check now holds utilization to 43 to 47% placed and 46 to 50% final, and the gaps to 7.6 to 8.6 um. The plan's floorplan gives the new outline and gaps. The check fails on the placed layout of the old outline (48.2%, gaps of 6.79 and 6.68 um).
     - The floorplan check on the new partition passes at placement (44.8%, gaps 8.13 and 8.04 um) and on the routed layout (47.2%), Partition route 2.
     - closed
   * - DR-21
     - A context-window region of 640 um2 holds one window's 512 scan flops (184 um2) and its byte multiplexers, so it is at least 29% full against an even 33% before, while the row mean falls to 0.91 of the old figure over the larger core. Worked through from the old 3.09, the region's bins still read about 3.0 times the mean, not the 1.5 times the plan gave.
     - critical
     - The regions are sized from power per cell area, not from power alone: about 1,260 um2 a window for 1.5 times the mean, with the density inside the region held down. Until then the plan's 1.5 times is an intent, and the figure that counts is the flat hot-spot check.
     - The flat hot-spot check on Partition route 2 and Top routing 3: 14 bins over, worst 2.35 on a region and 2.66 in the top's vertical channel (``runs/hot-spots-2.rst``). Regions of 1,260 um2 with their drivers joined to them, laid out on a trial copy of the partition, left 2 partition bins over (worst 2.24) and 4 in all; not adopted (``runs/hot-spots-3.rst``). Adopted with eight sites of padding and the top's bus repeaters spread: no bin over, worst 1.90 (``runs/hot-spots-4.rst``, and the release run ``runs/make-signoff-3.rst``). The margin is small (DR-27).
     - closed
   * - DR-22
     - On the new die the top alone still drops more than its 2.1% share: scaled from 2.55% and 2.57% on 63 bumps to 72 bumps it reads about 2.23% to 2.29%, and the sum with the partition's 0.16% exceeds 2.4%.
     - major
     - The drop of the top alone is first broken down by layer and entry point (DR-16). Where the figure measures the analysis and not the grid, the reconciled flat analysis is the requirement's figure.
     - ``runs/top-ir-1.rst`` (53% of the top's worst drop lay in the partition's own M5 pin straps to the one row where the whole partition current is drawn); the top's sign-off drop on Top routing 4, run 7, with M6 pairs on the partitions' middle rows: 1.66% VDD and 1.78% VSS, which with the partition's 0.16% stays under 2.4% (``runs/top-route-4.rst``); the flat drop at 1.25 times the virus power (``make flat-ir``).
     - closed
   * - DR-23
     - With one gate a slice, ``vec_ready``'s slack still depends on where its pin and loads stand: with the pin at one end of the 370 um east strip, the farthest of the 16 gate enables is about 31 ps late.
     - major
     - The ``vec_ready`` pin stands at the middle of the east edge, and every clock gate enabled from a single input port is moved beside that port before the tree is built. The tree builder places the gates among their registers again, so the final gates stand along the strip; the enable paths keep 16.5 ps in the flow's timing of the final layout.
     - Setup at SS on ``vec_ready`` at the tree stage and at sign-off on Top routing 3, runs 1 to 3: met.
     - closed
   * - DR-24
     - The port budgets were not derived again for the new outline. The ready's way back to the east column is now 6 + 200.66 + 12 = 218.66 um, about 154 ps, which with 400 ps inside the partition reaches 554 ps against 550. The plan's sum for ``vec_ready`` (100 + 200 + 150 ps) is 450 ps, not 350, and 507 ps at the farthest pin.
     - minor
     - The budgets stay as the specification sets them. The plan's sums are corrected, and the ready paths are closed by where the gates and the reset synchronizer stand.
     - Flat timing at SS of ``hdrN_ready`` (``make flat-timing``): missed by up to 19.1 ps on Top routing 3, met on Top routing 4, run 7.
     - closed
   * - DR-25
     - The stacked action SRAMs are 85.08 um tall, so the gap north of the action column is 100.17 - 8.1 - 85.08 = 6.99 um, which is under the 7.6 um floor that the floorplan check applies to T0 and which the plan names as the limit of the north crossing. The check does not measure that gap.
     - minor
     - The plan counts the north crossing on the 6.99 um gap (about 520 usable tracks for some 230 signals). The floorplan check is to measure the action column's gaps too.
     - The floorplan check (``scripts/check_floorplan.tcl``, CI step ``partition_floorplan``) measures the action column: its south gap against the 7.6 to 8.6 um of T0, the spacing of its SRAMs against 1.08 um, and its north gap against the 145 M4 and 194 M2 tracks that the plan counts there (at least 6.984 um). It passes on the placed and final layouts of Partition route 2 (8.13 um south, 1.056 um between, 6.984 um north). Its bad case (``tests/cases/floorplan_action_north.sh``, CI step ``partition_floorplan_action_north``) moves the column one row north and fails with 6.714 um, 139 M4 and 186 M2 tracks (the halo check fails there too, because placed cells then lie inside the column's halo). The routed partition closes with no marker and no overflow (Partition route 2).
     - closed
   * - DR-26
     - All scan ports lie on the north edge, so in the order along the edges the passing-stage chains that start or end in the south strip have long links of about 348 um, four in all rather than the one at the east turn.
     - minor
     - Every link that leaves a held bus wire gets a buffer beside its driving flop, and the link behind it is left to repair, so a long link costs a buffered wire and not a slew fault. The plan's text counts the links as they are.
     - Slew at sign-off on Top routing 3, run 4 (the electrical check passes, so no scan input or scan output is over the limit), and the scan shift simulation through every chain of both levels on the final netlists (``make scan-shift``, 164 of 164 chains of the cluster on run 3). The plan's text counts the four links that cross the die as they were measured on the final layout of run 4 (604, 453, 434 and 368 um, each with 5 to 11 buffers).
     - closed
   * - DR-27
     - Whether padding spreads a window over its region depends on the placer's target density, which the plan did not give. About 250 um2 of window cells, padded by 8 sites to about 490 um2, cover some 700 um2 at a density of 0.7 and with their drivers run near 1.97 times the mean; the measured worst bin, 1.90, is only 5% under the limit.
     - major
     - The plan states the partition's target density (0.50), at which the padded cells cover about 980 um2 of the 1,260 um2 region.
     - The flat hot-spot check on the layouts of Hot spots 4: no bin over, worst 1.90 in ``u_partition3`` at (71.4, 35.3) um in the partition, beside the north-east corner of its context-0 region (``runs/hot-spots-4.rst``), and the same on the release run's layouts (``runs/make-signoff-3.rst``). No bad case with a denser placement was made, and the region's own fill was not reported.
     - open
   * - DR-28
     - Case analysis is lifted from ``scan_en`` (about 7,070 SE pins) and ``test_mode`` for the repair of their trees; if it stayed lifted through timing and hold repair, the flow would pad paths that sign-off holds constant.
     - minor
     - The plan says the case analysis is set again right after the limits repair of the two trees, before any timing or hold repair, and the trees are held from then on (the tree stage does so).
     - The partition's sign-off electrical and slack checks pass on the layout of Hot spots 4 in both modes (``runs/hot-spots-4.rst``). The cells that timing and hold repair add in the fan-out of the two ports were not counted.
     - closed
   * - DR-29
     - Cells that join a region after the tree and the hold repair may move up to about 30 um with no timing repair after; clock gates, being sequential, never join.
     - minor
     - The plan says clock gates do not join and that the cells joined last are only legalized, the routed stages' repairs and the sign-off timing them where they stand.
     - Sign-off slack of the partition on the layout of Hot spots 4: setup +1.9 ps, hold +9.7 ps; the flat skew check on the same layouts. Skew and hold were not compared before and after the last join.
     - closed
   * - DR-30
     - The vector repeaters' spread had no stated height: over a climb of about 50 um, its middle half is 25 um and one 20 um bin could still hold 80% of a partition's repeaters.
     - minor
     - The plan says each repeater stays between its pin's height and its loads', so the wire keeps its length; the hot-spot check judges the bins.
     - The flat hot-spot check on the layouts of Hot spots 4 reads no top bin over twice the mean (the channel bin read 2.54 on Top routing 4, run 8). No repeater count per bin was made.
     - closed
   * - DR-31
     - If the passing repeaters spread in opposite orders in the two channels, one segment of a bit would reach about 193 um against about 115, with about 2.7 times the RC slew.
     - minor
     - The plan says each bit takes the same offset in both channels, so the middle segment keeps its length and the outer two change by at most 40 um.
     - Sign-off electrical check on the top of Hot spots 4 (Top routing 4, run 10): no pin over the slew limit.
     - closed
   * - DR-32
     - The floorplan check does not hold the regions' place, size and exclusivity, and the old 640 um2 region would pass it.
     - minor
     - Extend the floorplan check to the regions, with the old region as its bad input.
     - The floorplan check (``scripts/check_floorplan.tcl``, CI step ``partition_floorplan``) holds each fence to its planned place and size within one row, with its window cells and joined drivers inside and no other cell in it. It passes on the release layouts, placed and final (63.00 x 20.00 um from (12.000, 20.321) and (12.000, 60.389) um). Its bad cases (``tests/cases/floorplan_regions.sh``, CI steps ``partition_floorplan_old_region`` and ``partition_floorplan_member_moved``) fail on the 48 x 13.33 um (640 um2) fences and on a context-0 register moved into the context-1 fence.
     - closed
   * - DR-33
     - The plan put the 640 um2 results in Hot spots 3 in one place and Hot spots 2 in another, and four figures named no run.
     - minor
     - The plan cites Hot spots 2 for the 640 um2 regions, Hot spots 3 for their breakdown, and names the run of each figure.
     - The plan's hot-spot section as now written.
     - closed
   * - DR-34
     - With the 4-bit state count compared for equality with the live register, ``LIMIT`` lowered from 15 to 3 while a looping packet is at index 5 never matches until the count wraps, so the packet reports ``LIMIT`` at its 20th state (31 at worst), past both limits and past release 1.0's bound of 16.
     - major
     - Each context captures the limit when its start state issues and keeps it to the end of the packet, so the compare is with the packet's own limit. The interface specification states the rule at the ports.
     - Bench run ``test=bus_reset,state_limit``: the limit lowered to 1 to 6 at 40 cycle offsets after a port's second window, with looping packets in both contexts, each packet checked against the values the rule allows (1,106 packets resolved by either value, 365 of them by the new one). A hand mutant that compares with the live register fails it.
     - closed
   * - DR-35
     - ``test=errors`` reads 0x04 as an unknown register and expects a ``REGISTER`` reply. With the change it is ``LIMIT`` and replies ``OK`` with 15, so release 1.0's bench fails unchanged.
     - minor
     - The bench patch moves the unknown-register probe to 0x05, which stays unused, and every release 1.0 run is checked against the patched model.
     - Every bench run on the patched RTL at both levels, in the sign-off bench check of ``prs_partition-state_limit`` and ``prs_cluster-state_limit``.
     - closed
   * - DR-36
     - A packet offered in the first cycle after a core reset cannot be accepted, because the reset clears ``enable`` and leaves the tables undefined. A test that expects it parsed at limit 15 is wrong, and one that rewrites ``LIMIT`` proves nothing about the reset value.
     - minor
     - In the first cycle after the reset the bench reads ``LIMIT`` (15) and checks that the offered window is not accepted, then rewrites the tables and sets ``enable`` without writing ``LIMIT``, and a looping packet must end with ``LIMIT`` at index 15.
     - Bench run ``test=bus_reset,state_limit``, its reset case (a core reset in mid-traffic with ``LIMIT`` at 4).
     - closed
   * - DR-37
     - The partition's worst setup at the release sign-off is +1.9 ps (``vec_ready`` to the beat clock gate's enable, against the gate's early clock). An ECO that adds sinks to clock leaves and routes nearby wires again can move it by more, and a frozen table of pins, pin order and outline alone would not see it. The top's delay cells ahead of the partition clock pins were chosen from release 1.0's latency report and can't be aimed again if the top keeps its netlist and wires.
     - major
     - The partition's frozen table also keeps ``clock_tree``, with only the new flops' clock connections excepted. Every unchanged net keeps its wires and only touched nets are routed. The boundary gate paths and the latency report are recorded before and after. The top's delay-cell aim is checked against the new report, and a failing boundary path would be a routed ECO of the top.
     - Sign-off of ``prs_partition-state_limit`` (frozen: pins, pin order, outline and clock tree hold; 209 nets rerouted; setup +2.9 ps on the gate path against +1.9, latency report within 0.1 ps) in make-signoff-4, and before and after figures in ``runs/eco-1.rst``. The top keeps the release layout, so ``prs_cluster-state_limit`` freezes nothing (its frozen check reads not applicable) and ``make eco-top-unchanged``, a step of every ``make signoff``, holds the top's DEF, netlist and SPEF to the release files byte for byte; a copy with one cell moved one site fails it. ``prs_cluster-state_limit`` gives SIGNOFF PASS in make-signoff-7.
     - closed
   * - DR-38
     - The rule for packets in flight was stated for one write. With ``vec_ready`` low a window waits in the queue while ``LIMIT`` is written to 3 and then to 7. Its start state issues after the second write, so it uses 7, which the rule (old or new value of one write, never a third) forbids.
     - major
     - The specification states that a packet uses one value that the register held from its window's acceptance to its vector's transfer. The model allows exactly those values, and the bench writes two and three values back to back while windows wait behind full output slots.
     - Bench run ``test=bus_reset,state_limit``, its cases of two and three back-to-back writes (15, 3, 7 among them) on all six partitions, with windows waiting behind full output slots and with packets streaming: it fails unless every value of each sequence is taken somewhere (with two writes, 716 vectors took the first write's value, the middle one). The model checks its own allowed values on a made-up history first. A hand mutant that captures the limit at every state fails it.
     - closed
   * - DR-39
     - A start state with ``stack`` set and a goto to bank 0 gives ``TABLE`` when the engine reads it from bank 1 and parses on from bank 0. The specification lets the engine read the start state from either bank, so the outcome can't be foretold at the ports.
     - minor
     - The specification says the start state must not be a stack state and that the outcome of one is not specified. This predates the change.
     - None: the rule binds software. No bench run uses a stack start state.
     - closed
   * - DR-40
     - At ``LIMIT`` = 0 a start state whose lookup field lies beyond the window reports ``WINDOW``, but the specification's sentence said every packet whose start state does not end finishes with ``LIMIT``.
     - minor
     - The sentence now reads: with ``LIMIT`` unless ``WINDOW`` or ``TABLE`` applies.
     - Bench run ``test=bus_reset,state_limit``, its priority cases (``WINDOW``, ``TABLE`` and ``STACK`` ahead of ``LIMIT`` on the state at the limit's index).
     - closed
   * - DR-41
     - The specification started a packet with a state count of 1, while the plan compares ``fetch_count`` with the limit. With a count from 1 a packet would end one state early at 15 and take 16 states at 0.
     - minor
     - Both documents count states by index from 0 at the start state, and the plan says that ``fetch_count`` is the index of the state whose entries arrive in cycle 1.
     - Bench run ``test=bus_reset,state_limit``: every limit from 0 to 15, with packets ending one index before, at and after the limit.
     - closed
   * - DR-42
     - The specification's section on resets said a core reset clears all partition registers, which gives 0 for a read of ``LIMIT`` after a reset, against the register table's 15.
     - minor
     - A core reset sets every partition register to its reset value.
     - Bench run ``test=bus_reset,state_limit``, its reset case, which reads 15.
     - closed
   * - DR-43
     - The ECO's figures did not reconcile: synthesis grows by 42 cells and the layout by 51, and the goal of 250 rerouted nets was not summed from the nets the new flops join.
     - note
     - The plan explains the two counts and derives the goal from 112 nets with other pins, 4 clock leaves, 5 scan enable nets and up to 24 chain links.
     - Goals of the ``prs_partition-state_limit`` sign-off.
     - closed
   * - DR-44
     - The plan did not say on which clock the new registers sit. Were they gated as release 1.0's banks are, the target netlist would hold a clock gate that the ECO's joining of new flops to existing leaves bypasses.
     - note
     - The plan says all three registers are on the free core clock, with an enable on the register alone, and no clock gate is added.
     - Equivalence and RTL checks of the ``prs_partition-state_limit`` sign-off, and its frozen clock tree.
     - closed
   * - DR-45
     - The plan did not say that the ECO's sign-off keeps the specification's limits, and said the partition behaves exactly as release 1.0 at the reset value, though 0x04 now replies ``OK``.
     - note
     - The plan says both.
     - The lock check of the ``prs_partition-state_limit`` and ``prs_cluster-state_limit`` sign-offs, which requires the locked limits.
     - closed

   * - P-1
     - The first draft of release 1.2 aimed at 5% of the partition's power, taking 16 mW as the SRAMs' and 21.2 mW as the cells'. The sign-off adds the stated power to each SRAM's own view power (about 2.8 mW each), so the cells draw about 9.8 mW, and 1.85 mW would have been 19% of them, most of it in classes the work can't touch.
     - critical
     - The target is on standard-cell power (``power_mw - macro_power_mw``), at least 10% under release 1.1's 9.759 mW. The breakdown by group and class came first (Power breakdown 1), and the plan gives the expected saving by class.
     - Power breakdown 1; the same breakdown of each release 1.2 layout (Power 1); the goal ``cell_power_mw`` in ``prs_partition-power``.
     - open: the flow's layout draws 8.959 mW, 8.2% under (Power 2, layout I), and the best 8.880 mW, 9.0% under (layout E); the goal is listed in ``signoff/pending``
   * - P-2
     - The hot-spot check divides by the cluster's mean, so a cut of 1 mW a partition that misses the hottest bins raises their ratio: the worst bin, 1.90, would read about 2.04.
     - critical
     - Every layout is judged by the hot-spot ratio against the new mean beside its power.
     - The hot-spot check on each candidate partition with release 1.1's top (Power 1); ``hot_spots`` in the release run.
     - open: every fresh layout so far reads 2.13 to 2.18 (F: 2.14, four bins over), in a bin of the extractor's lanes and the select buffers ahead of them (Power 1, Power 2)
   * - P-3
     - Spare flops outside the chains with their clock pins tied leave unclocked register pins, which the timing check, the flat loader, the floorplan check and full scan all refuse.
     - major
     - A spare flop hangs on the free clock net when it is placed, so the tree serves it from an ungated leaf, with D tied and its scan enable on the enable port, and the stitcher takes it into a chain. ``make check-spares`` holds this.
     - ``check-spares`` and its three bad copies on each layout; the trial sign-off of a layout with spares (constrained, equiv, structure, gatesim) and the scan shift through every chain.
     - open: on layout D (Power 1) ``check-spares`` and its bad copies, the scan shift through all 24 chains with the 37 spare flops, and the sign-off's logic, timing and gatesim checks pass; on layout I (Power 2) ``check-spares``, the scan shift through all 24 chains and the sign-off's timing and power checks pass; the top's groups are not yet laid out in a layout that meets timing
   * - P-4
     - The settings that a power layout changes are shared with the flows that rebuild releases 1.0 and 1.1, and nothing compared their rebuilt files with those released.
     - major
     - Release 1.2 has its own flow variant and build (``flow/power``, ``build/power``). ``make signoff RELEASE=1.0`` and ``RELEASE=1.1`` hold DEF, netlist and SPEF of both levels to the sha256 of make-signoff-8 and make-signoff-7 (``make release-files``), and a copy with one cell moved must fail.
     - ``release_files`` and ``release_files_case`` steps of ``make signoff RELEASE=1.1`` on the final commit.
     - open: both steps pass on make-signoff-7's and make-signoff-8's builds; the run on the final commit is still to come
   * - P-5
     - The top's mean clock arrival was 4.5 ps from the flat mean against 5 ps, so a later partition tree breaks it, and laying the top out again from the tree stage can't place spare groups.
     - major
     - The top is laid out again from placement with its spare groups and a tree aimed at the new partition's latency report. Its own cells draw no more than release 1.1's 29.388 mW, within 2% (goal ``top_cell_power_mw`` in ``prs_cluster-power``).
     - Flat skew on the release 1.2 layouts; the top's own power in the release run.
     - open: the top's tree now reaches the partitions' pins early and delay cells aim them, and a trial top with layout E's views read a flat skew of 62.7 ps and its mean -4.5 ps from the flat mean at SS (Power 2); the top's flow still misses setup, by 23.7 ps with layout I's views, on ``hdr_valid`` into the east column and on a partition's output

The review of ECO 1 also worked through cases that hold:

- One ``LIMIT`` write at any cycle of a packet, in either context, raised or lowered: the register is sampled at the start state's issue, so the packet takes the old or the new value, and the captured count stops at most at 15.
- ``LIMIT`` = 0: a start state that ends reports ``OK``, one that does not end reports ``LIMIT`` after one state with its extractions written, and a stack start state that continues reports ``LIMIT`` rather than ``STACK``, since its stack index is 0.
- A write during a pending or running BIST gets ``BUSY`` and keeps the value, and a read is served.
- The first read after a core reset returns 15, and a window offered in that cycle is refused because ``enable`` is 0.
- The compare is fed by two registers in cycle 1 and its result is registered, so cycle 2 selects as in release 1.0 and nothing is added to the address path. The select of ``limit_next`` ends at a flop in the engine channel, off the SRAM address.
- The two contexts trading stages need eight flops in all, and a waiting context keeps its limit as it keeps its count.
- The top needs no change: the configuration unit checks opcode, partition and length only, and the partition's pins, outline and chain count are frozen.
- The figures: 12 new registers (4 + 4 + 4), 57 new cells, a chain of 296 flops against 400.
