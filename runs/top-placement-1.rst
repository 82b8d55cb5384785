Top placement 1: reset distribution
===================================

The first placement of the top (commit ``9ffc603``) used a partition abstract written from the placed partition of that time, so its partition timing and pin positions are estimates. Die 402.7 x 348.0 um, because the partition came out 180.4 um wide instead of the planned 196. Strip use: west 25%, east 36%, south 5%, north 11%. 37,527 standard cells, of which 5,375 are port buffers and 6,125 repeaters of the long buses.

Every data path met at placement, and all 286 failing endpoints were reset paths:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - partition vector pins to assembly registers
     - +87
   * - window ports to partitions
     - +35
   * - ``pass_in`` to the south stage
     - +457
   * - north stage to ``pass_out``
     - +395
   * - merge to vector ports
     - +46
   * - core reset synchronizer to ``hdr5_ready``
     - -799
   * - bus reset synchronizer to the north stage
     - -90

The core synchronizer's output drives the synchronous reset of about 7,800 flops and the four port gates through one net, and placement does no timing repair. The fix is buffering of that net with the port gates near its root, in the repair after the clock tree.

A trial global route (not part of the stages) overflowed 3,756 tracks, worst in the west strip at row 0 (124%). M6 use over the partitions was 41 to 49% in the west column and 14 to 49% in the east, plus 9% for straps, against the plan's 59% and 50%. An IR estimate with one feed point per bump gave 1.8 to 3.1% at an assumed 425 mW, above the top's 1.8% share; feeding each bump over its 16 um pad gave 0.8 to 1.2%. Neither figure is a sign-off result.
