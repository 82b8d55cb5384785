Top routing 2: the top over the final partition
===============================================

The top was built again over the partition of commit ``278beab`` (scan outputs buffered at their ports, signed off on its own), with the crossing entries of commit ``0d7d4af``, and run whole through the sign-off command (commit ``7bd7586``).

The repair on the extracted route put 1,075 cells into the east strip, where the vector buses turn into the merge registers, and the route after it ended with 22 markers, shorts and end-of-line spacing on M2 to M6 around (405, 158) um. Three rounds that routed the nets with markers again gave 15, 52 and 24, and the extraction then refused the layout (``RCX-0577``, 25 nets touching others). The finish stage now takes the layout to fill as routed; the ECO stays in the script behind a switch.

Global routing ended with an overflow of 18 tracks, on the same east-strip edges as in top-route-1, and the detailed route closed it with no marker. The first sign-off run of the partition's scan outputs now passes: no slew or port output fault lies behind a partition pin.

Sign-off excerpt::

    FAIL  electrical   slew/func/SS: 20 pins over; worst vector_repeater6071/A 0.5736 ns (at most 0.32),
                       u_pass_pipe.north_q[454]$_DFF_P_/SI 0.5444 ns
    FAIL  slack        setup/func/SS: -0.04401 ns, vec_ready to u_vector_merge.u_skid_gate.u_cell/ENA;
                       10 of 19256 endpoints miss, by 0.1398 ns in all
    FAIL  ir           drop/VDD: 2.5457 % (at most 1.8), 16 mV at u_partition4 (102.012, 282.964)
                       drop/VSS: 2.5698 % (at most 1.8), 16.2 mV at u_partition4 (102.012, 282.95)
    SIGNOFF FAIL prs_cluster (not signed off): 26 passed; failed: ir, slack, electrical

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - setup at SS, sign-off
     - -74.9 ps, 47 endpoints
     - -44.0 ps, 10 endpoints
   * - port output setup
     - -55.8 ps on partition scan outputs
     - met
   * - slew pins over the limit at SS
     - 13, behind partition scan outputs
     - 20, on vector repeaters and passing-bus scan inputs that the held ECO would have mended
   * - crossings without an entry
     - 202
     - 0 (crossings pass)
   * - static drop, top alone
     - 2.55% and 2.57%
     - 2.55% and 2.57%

Flat across both levels (``make flat-timing``, ``make flat-skew``), on the flow's own netlists and parasitics:

- func at SS: setup -42.3 ps at 75 endpoints, all on the top's output ports (``hdrN_ready``, ``cfg_out_data``); inside the partition copies +22.9 ps or more. The port budgets count from the mean clock arrival of every register flat, mostly the partitions', which lies earlier than the top's own mean that the top's sign-off uses.
- func and shift at SS: hold -4.5 ps at 3 endpoints of the top; the top alone reads +17.2 ps.
- func and shift at FF: met.
- core clock skew over the top's and all partitions' registers: 86.9 ps at SS and 65.3 ps at FF, against 100 ps.

Not done: the ECO on the east strip, which needs room there (the strip is 24 um wide and the merge's registers fill it), and a stronger top grid over the partitions, whose M6 and M7 straps the plan holds under a tenth of the tracks to leave them to the buses.
