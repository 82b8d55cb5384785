Extraction lanes at the first synthesis
=======================================

``EXTRACTIONS_PER_STATE`` sets most of the partition's area, and the plan accepts 3 to 6 lanes, whichever comes nearest 26,000 cells. We synthesized the partition at each setting that the action word can hold, with the project's synthesis script (RVT and LVT at SS, registers kept, partition RTL of commit ``c36ce1c``, with the shifted context windows).

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - LVT share
     - worst setup (ps, synthesis estimate)
   * - 3
     - 22,529
     - 6,734
     - 3.8%
     - +16.5
   * - 4
     - 23,954
     - 6,769
     - 1.5%
     - +29.5
   * - 5
     - 24,912
     - 6,804
     - 3.5%
     - -16.5

Six lanes need 72 bits of commands, and the action word has 64, so six would take a wider action SRAM than the plan's. We set five lanes, the count nearest 26,000 cells. The worst path at five lanes runs from a lane's slot register into the header vector's slot select (the fifth lane adds one level to the priority between lanes). It is an extraction path, off the transition loop, and the synthesis estimate carries a late derate 5% above sign-off's.

Before the context windows were shifted to the header start, the same script gave 24,155 cells at four lanes, and a first placement missed 1 GHz by up to 172 ps on the SRAM-to-key path at some seeds (see ``partition-placement-1.rst``).

The top's own logic, with the partitions as black boxes, came to 15,369 cells at the first synthesis (vector merge about 11,500, passing pipe 2,700, configuration unit 1,600), against 13,000 planned. The merge's 6,230 flops and the passing pipe's 1,088 are set by the widths in the specification, so the difference is not cut. Port buffers and the clock tree come on top of it.
