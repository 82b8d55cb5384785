Partition route 1: first whole sign-off runs of the routed partition
===================================================================

The partition went from synthesis to a filled, routed layout in about four minutes on eight threads, and the sign-off command ran whole on it five times. Each run named a few faults, and each fault had a cause in the flow rather than in the RTL.

First run (flow of commit ``b720dd2``)::

    FAIL  routing   rules/Metal_Spacing/M4: 1 ... _07061_ and inst:g_bank[1].u_action.u_macro at 109.942 49.080 um
    FAIL  slack     setup/func/SS: -0.013104 ns, core_rst_n to u_window_buffer.hdr_ready; 4 of 14135 endpoints miss
    FAIL  electrical slew/func/SS: 6 pins over; worst _26837_/A1 0.4585 ns (at most 0.32)
                     port_buffers: 4 ports meet logic with no buffer or pad between: cfg_req_data[10], ...

- The two action SRAMs were stacked edge to edge, and the lowest output pin of the upper one lies 48 nm above its edge, so its wire broke M4 spacing to the lower SRAM. They now stand one halo (1.08 um) apart, and the router leaves no marker.
- Repairs on the routed layout had removed the buffers of four configuration inputs. Port nets are now held after the clock tree, and an input that placement had split between two buffers gets one ahead of both.
- The ECO round on the extracted route buffered nets that only the global routes showed slow, with weak buffers on long wires, and lost 56 ps. It now runs only where extraction shows a miss, and slew repair keeps a fifth of the limit in hand.

Second run (commit ``befd243``): routing, slack and port buffers passed (setup +45.5 ps at SS, hold +7.3 ps at FF), and two pins were still over the slew limit (0.357 ns). Two causes were found.

- The flow's extraction took via resistance from the database, where the technology LEF leaves it at zero. The cut layers now get the platform's figures first, as the sign-off's extraction does; wire resistance and capacitance of the net in question then agreed within 2% with the sign-off's.
- A third run, with the via resistances, failed on the same two pins. They were leaves of the scan enable tree. Both modes hold the enable by case analysis, so the router's timer gives that tree no slew (it read 19 ps where OpenSTA read 240 ps on the same parasitics) and repair had sized its buffers down. Buffering long wires by length, tried next, let timing repair rebuild the tree out of INVx1 cells and gave 35 violations. The tree is now built at stitching from BUFx8 leaves at a fanout of 16 under BUFx12f, held untouched from then on.

An ECO that sized up the drivers of the slow nets on the routed layout, also tried, moved cells into the crowded north end of the engine channel and lost 67 ps on the path from ``cfg_req_valid`` to a table-entry clock gate; it was dropped. The stronger trees took placed utilization from 48% to 51%, so the core was widened by 10.8 um to 191.16 x 97.47 um, which also brings the outline nearer 2:1.

Fourth run (commit ``60d147c``)::

    FAIL  slack     hold/shift/FF: -0.004034 ns, scan_in[23] to u_engine.compare_valid$_SDFF_PP0_/SI; 2 of 14135 endpoints miss

Hold from the scan inputs is timed in shift mode alone, and no repair after the clock tree saw it once the route had moved those wires. The route stage now buffers the ends under the hold margin in shift mode, routes their nets again and extracts anew.

Fifth run (commit ``cec31c2``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    figures: ... die_area_um2=18789 core_area_um2=18632 cell_area_um2=5385.2 power_mw=35.506
             period_ns=1 setup_slack_ns=0.02491 hold_slack_ns=0.009305
    SIGNOFF PASS prs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off on its own: setup +24.9 ps at SS, hold +9.3 ps at FF, 34,933 placed cells (24,883 of them logic), 51.9% final utilization, 35 ps of clock skew, 35.5 mW at the power virus and 0.17% of static drop from its own pins. The power, drop and SRAM paths rest on the SRAMs' typical-only views and stated currents, so they are estimates. The flat figures of the whole cluster are in the top's records.

.. list-table:: Sign-off figures by run
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - slew pins over
     - router markers
     - verdict
   * - 1
     - -13.1
     - +6.5
     - 6
     - 1
     - FAIL: routing, slack, electrical
   * - 2
     - +45.5
     - +7.3
     - 2
     - 0
     - FAIL: electrical
   * - 3
     - not kept
     - not kept
     - 2
     - 0
     - FAIL: electrical
   * - 4
     - +11.9
     - -4.0
     - 0
     - 0
     - FAIL: slack (shift hold)
   * - 5
     - +24.9
     - +9.3
     - 0
     - 0
     - PASS
