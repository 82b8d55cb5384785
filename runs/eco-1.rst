ECO 1: the programmable state limit on the routed release layouts
=================================================================

Release 1.0 (commit ``faaec7a``) is frozen. ECO 1 adds the ``LIMIT`` register of the plan's section "ECO 1: programmable state limit" to every partition, as a scripted stage on the routed release partition, and signs the top off again on its release layout with the ECO partition's views and GDS. The figures below are from the working build, whose release layouts are those of make-signoff-3 (the same DEF, netlist and SPEF, byte for byte), with the ECO stage and patches of commit ``ef428ab`` (the bench of ``f2b6509``, whose figures at sign-off are the same).

The synthesized change
----------------------

The patched RTL synthesizes with release 1.0's script to 24,954 cells and 6,816 registers (24,912 and 6,804 in release 1.0). The new registers are ``u_table_port.state_limit[3:0]``, ``u_engine.fetch_limit[3:0]`` and ``u_engine.compare_limit[3:0]``. The router's netlist update, given the target netlist (the new synthesis with the release's scan flops and chain order), reported::

    Of 28519 inputs of registers, blocks and output ports 15 get another signal. 31 gates of the new
    netlist come, 0 signals are mended by a few gates, 12 inputs of gates move. The solver proved
    3435 nets equal and gave up on 0.
    Of 36060 cells 6 go and 57 come; 9 pins of cells that stay change nets; 112 nets have other pins.

What the ECO stage did
----------------------

- Took the fillers out and opened an incremental global route on ``build/prs_partition/6_final.odb``.
- Brought in the target's logic (57 cells added, 6 removed).
- Joined each new flop to the clock leaf and scan enable net of the nearest flop on the ungated core clock, and put it in that flop's chain just ahead of it. All twelve went into chain 23 (284 to 296 flops), on four leaves (``clknet_leaf_47`` to ``clknet_leaf_50``) and five scan enable nets.
- Legalized the new cells with every other cell locked (total displacement 23.6 um, at most 1.2 um for one cell).
- Closed the incremental global route. The detailed router went on from the kept parts of 44 nets' wires, ended its first pass with 141 markers and its second with none.
- Refilled and wrote DEF, GDS, netlist, abstract, the three timing views, SPEF and the latency report. The stage takes about two minutes on 8 threads, and a second run from the same inputs gave the same DEF byte for byte.

The abstract LEF is the release one line for line, so the top's slot, pins and grid stay valid.

Sign-off of the partition
-------------------------

``signoff run signoff/prs_partition_state_limit.toml --record`` gave ``SIGNOFF PASS prs_partition-state_limit: 29 passed``. Its frozen check::

    PASS  frozen       5 of 5 items passed
    cells_added 57, cells_removed 6, cells_resized 0, cells_moved 0, nets_rerouted 209

Pins, pin order, outline and clock tree hold against the release layout, with the twelve new flops' clock connections as the only exception. The goals (at most 70 added, 0 moved, 250 rerouted) pass. Of the 209 rerouted nets, 135 are the ones that the change touched.

.. list-table:: Partition, release 1.0 against the ECO (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.0 (make-signoff-3)
     - ECO 1
   * - worst setup, func SS
     - +1.9 ps, ``vec_ready`` to ``u_vector_output.u_beat_gate.u_cell/ENA``
     - +2.9 ps, the same path
   * - ``hdr_valid`` to ``u_window_buffer.u_input_gate.u_cell/ENA``, setup at SS
     - +4.0 ps
     - +5.1 ps
   * - worst hold, FF
     - +9.7 ps (a scan input of ``g_header_vector[1]``)
     - +9.7 ps, the same end
   * - hold of the two gate paths at FF
     - +144.2 ps, +115.8 ps
     - +145.8 ps, +117.4 ps
   * - clock skew, mean register latency
     - 51.7 ps, 414.8 ps
     - 51.7 ps, 414.8 ps
   * - mean register arrival behind ``BUFx4_ASAP7_75t_R`` (latency report)
     - 412.7 ps at SS, 220.5 ps at FF, 6,804 registers
     - 412.7 ps at SS, 220.5 ps at FF, 6,816 registers
   * - logic cells, placed cells, cell area
     - 24,883, 33,647, 5,330.9 um2
     - 24,925, 33,698, 5,338.7 um2
   * - power, drop (estimates)
     - 37.13 mW, 0.243%
     - 37.15 mW, 0.245%

The two gate paths gained about 1.1 ps each, in setup and hold alike, so the shift is in the clock at their ends and not in their data. Every row of the latency report moved by 0.1 ps at most, and the top's delay cells, chosen from release 1.0's report, stay aimed.

Sign-off of the top
-------------------

The top is not laid out again. ``signoff run signoff/prs_cluster_state_limit.toml --record`` on the release top with the ECO partition's views and GDS gave 29 checks passed, among them levels (the partition's ECO run), slack (setup +9.2 ps, hold +6.7 ps, as in release 1.0), clocks, drc, lvs and ir (1.797% against 1.796%). Power is 252.26 mW against 252.17 (estimates). The configuration then held a ``[frozen]`` table that kept the top's netlist, placement and wires, and the verdict was ``SIGNOFF OPEN``, for that item only::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The ECO leaves the top's DEF, netlist and SPEF byte for byte as released, and the frozen check compares a layout that a fix or an ECO has changed with its start: a layout compared with itself proves nothing. The table was the wrong request for a layout that the ECO leaves as it is, so it is gone from the configuration, which now freezes nothing (the frozen check reads not applicable). ``make eco-top-unchanged`` holds the three files to the release ones in every ``make signoff`` and fails the run if they differ. Its bad case, a copy of the DEF with one cell moved one site, fails it. The top's verdict with that configuration is in ``make-signoff-7.rst``. A top ECO that changes the top's layout would get a ``[frozen]`` table again, started at the release top.

DRC windows
-----------

The DRC deck runs on a sample of windows. On the ECO partition, the whole run and two runs of ``--only drc`` with ``--seed 2`` and ``--seed 3`` each ran on 47 of 231 windows and passed, with 104 windows covered in all (``scripts/drc_windows.py``). On the build of the first clean run the same held, and the top's whole run and its seeds 2 and 3 each ran on 342 of 1,710 windows and passed, 626 windows in all (``runs/make-signoff-4.rst``).

What was not checked here
-------------------------

The project's own checks on the ECO layouts (scan shift, BIST on the netlists, four-state run, flat timing and skew, flat drop and hot spots) and the release bars are run by ``make signoff`` from a clean checkout and recorded in the release run's record.
