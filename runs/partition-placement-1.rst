Partition placement 1: seed spread on the SRAM-to-key path
==========================================================

The first placement of the partition (commit ``277d0ec``, four lanes, 47% utilization, ideal clocks at SS with 5% derate and 30 ps uncertainty) met 1 GHz by 36.5 ps at the default seed. Over six seeds at a target density of 0.50 the worst slack was +36.5, -17.4, +7.5, -179.3, +19.4 and -42.3 ps, so the margin was luck.

The worst path ran from a transition SRAM's read data through the add of header offset and lookup offset, the decode of the byte select (fanout 19) and the 64-way byte select of the context window into the key register::

    239.8  g_bank[1].u_transition.u_macro/rd_out[0] (fakeram_256x128)
    467.1  _31039_/SN (FAx1_ASAP7_75t_SL)           offset add
    606.6  _31094_/Y (OR3x2_ASAP7_75t_SL)           select decode, fanout 19
    887.1  _32417_/Y (AO32x1_ASAP7_75t_SL)          byte select
    896.2  u_engine.key[12]/D                        slack 36.5

The add alone took about 250 ps. The second path ran from the key register through the compare and the finish decision into the window buffer's order counter in the same cycle (+44 ps).

Fix (commit ``c36ce1c``): each context window is kept shifted so that its byte 0 is the current header's first byte, shifted by the header length at each state in cycle 2, off the address path. The selects then index the window by the entry's offsets with no adder. The window-buffer counters act on a registered start one edge later. Ports behave as before (the partition's smoke test and the old and new RTL side by side gave identical outputs).

.. list-table:: Worst slack over ten placement seeds (ps)
   :header-rows: 1

   * - RTL
     - worst
     - median
     - best
   * - four lanes, before
     - -172.4
     - -9.3
     - +40.6
   * - four lanes, after
     - -31.0
     - +14.7
     - +64.8
   * - five lanes, before
     - -92.1
     - -15.3
     - +47.7
   * - five lanes, after
     - -17.5
     - +17.1
     - +89.5

The SRAM-to-key path is still the worst in most seeds, now mostly wire and cell sizing, which the repair after the clock tree addresses. Timing repair was not run at placement in these runs, and the seed sweep used a scratch copy of the placement stage with a seed option that the committed flow does not have.
