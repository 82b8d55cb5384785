Top IR 1: where the top's drop comes from, and the flat model reconciled
========================================================================

The top's whole sign-off run on the layout of top-route-2 (commit ``7bd7586``) fails its drop check at the centre of ``u_partition4``, against the top's share of 2.1% at the virus power::

    FAIL  ir           drop/VDD: 2.5457 % (at most 1.8), 16 mV at u_partition4 (102.012, 282.964)
                       drop/VSS: 2.5698 % (at most 1.8), 16.2 mV at u_partition4 (102.012, 282.95)

The flat analysis of the same layouts (``make flat-ir`` before this record) read 2.06% and 2.21% at 1.25 times the virus power, below the top alone at its own power, so the two models disagreed. We broke the sign-off's drop down by layer and by the points where each partition's current enters, and gave the flat analysis a mode that loads the top as the sign-off does.

Read: the run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` (1,350,411 and 1,289,537 wire and cut segments, currents without direction), ``ir/*.voltage.csv`` (183,316 pins a net, node voltages only at pins), ``ir/*.log``, ``grid/*.log`` (both nets in one piece), ``power/instances.tsv`` and ``report.json`` (239.8 mW in all), and the partition run's power table. Because the run's files give no voltage for a wire node, the voltages by layer come from the same network solved again: ``make flat-ir-reconcile`` loads the run's layout with the run's sources, resistances and powers, and its pin voltages equal the run's within 1 uV on every one of the 183,316 pins of each net. Its grid, written as SPICE by the solver and solved by ngspice, gives the run's worst drop within 0.1%, its largest segment current (3.082 mA on VDD, 2.766 mA on VSS) and its sum of segment currents within 0.01%. Not read: the run's other checks. No sign-off and no layout stage was run for this record.

How a partition's current enters the top
----------------------------------------

The sign-off draws each partition as one instance of 35.47 mW, its own run's power with the SRAMs' stated currents, which is 56.31 mA at 0.63 V. The solver hangs that whole current on one node at the centre of the partition's pin bounding box and ties the node, through 1 mOhm each, to one node on each of the partition's 66 VDD (67 VSS) M5 pin straps, all on the row through that centre. The top's M6 straps feed the pin straps at 792 V5 cut arrays over the partition (12 M6 rows on 66 straps), and the current then runs along the 0.12 um pin straps to the middle row. Over ``u_partition4`` the ties carry 0.675 to 1.169 mA each (0.853 mean). One pin strap from the run's current file, the sink's row at 282.964::

    M5,100.5720,262.1700,M5,100.5720,270.8100,4.940e-05
    M5,100.5720,270.8100,M5,100.5720,279.4500,1.161e-04
    M5,100.5720,279.4500,M5,100.5720,282.9640,4.803e-04
    M5,100.5720,282.9640,M5,100.5720,288.0900,3.676e-04
    M5,100.5720,288.0900,M5,100.5720,296.7300,1.147e-04

So answer (a) holds: each partition's whole current is drawn at one node, spread across its width on a single row at mid-height and nowhere else along its pins. The figure measures that row load and the partition's own thin pin straps, not the top's grid. Which partition is worst follows only from how far its middle row lies from the nearest M6 strap:

.. list-table:: Partition sinks in the sign-off run (mV)
   :header-rows: 1

   * - partition
     - VDD
     - VSS
     - nearest M6 row from the sink's row, VDD / VSS
   * - ``u_partition0``
     - 13.32
     - 13.98
     - 0.42 / 0.82 um
   * - ``u_partition1``
     - 12.51
     - 13.81
     - 0.42 / 0.82 um
   * - ``u_partition2``
     - 15.69
     - 15.93
     - 2.77 / 3.17 um
   * - ``u_partition3``
     - 15.16
     - 15.92
     - 2.77 / 3.17 um
   * - ``u_partition4``
     - 16.04
     - 16.19
     - 3.51 / 3.12 um
   * - ``u_partition5``
     - 15.47
     - 16.10
     - 3.51 / 3.12 um

Drop by layer
-------------

.. list-table:: Drop of the grid nodes in the sign-off's model, worst and mean over the die and over ``u_partition4`` (mV)
   :header-rows: 1

   * - layer
     - VDD worst
     - VDD mean
     - VDD over u_partition4, worst / mean
     - VSS worst
     - VSS mean
     - VSS over u_partition4, worst / mean
   * - M1, M2 (top's rails)
     - 7.78
     - 3.04
     - 
     - 9.36
     - 3.46
     - 
   * - M3, M4
     - 7.77
     - 2.95 to 2.98
     - 
     - 8.00
     - 3.37 to 3.40
     - 
   * - M5
     - 16.04
     - 3.50
     - 16.04 / 4.91
     - 16.19
     - 3.95
     - 16.19 / 5.16
   * - M6
     - 12.75
     - 3.72
     - 10.91 / 3.83
     - 12.76
     - 4.07
     - 11.66 / 4.10
   * - M7
     - 7.17
     - 2.57
     - 5.96 / 2.78
     - 6.72
     - 2.96
     - 6.67 / 3.11
   * - M8
     - 5.44
     - 2.51
     - 5.44 / 2.70
     - 6.27
     - 2.86
     - 5.61 / 2.94
   * - M9
     - 5.39
     - 2.48
     - 5.39 / 2.69
     - 5.99
     - 2.86
     - 5.34 / 2.93

The drop at the worst point splits from the bump down as below. Each via layer's cuts over ``u_partition4`` are averaged at both ends, weighted by their current, so the parts add up to the sink's drop:

.. list-table:: Drop at the sink of ``u_partition4`` by layer (mV)
   :header-rows: 1

   * - part
     - VDD
     - VSS
   * - M9, bumps to the V8 cuts
     - 2.31
     - 2.64
   * - V8, M8, V7
     - 0.82
     - 0.86
   * - M7
     - 0.78
     - 1.02
   * - V6
     - 1.60
     - 1.51
   * - M6
     - 1.78
     - 1.63
   * - V5
     - 0.18
     - 0.18
   * - M5 pin straps to the middle row
     - 8.56 (53%)
     - 8.36 (52%)
   * - sink
     - 16.04
     - 16.19

The top's own cells drop at most 7.78 mV (1.24%) on VDD and 9.36 mV (1.49%) on VSS, in the south strip. In a scratch copy of the same network, solved in ngspice and not kept, with the partitions' current spread evenly over their pin-strap nodes, the worst drop is 8.29 mV (1.32%) and 9.63 mV (1.53%), at the top's own cells, and no partition pin reads over 6.6 mV. The router's own drop solver, which spreads a macro's current over its pins, reads the top alone at 1.44% and 1.59%.

Had (b) held, M6, V6 and M7 would be the parts that stronger straps reach: 4.2 mV of the 16.0 on each rail. M7 at a quarter of its tracks over the partitions (2.8 times the width, and the M6 to M7 cuts with it) would take off about 1.5 mV, and M6, at 9% of its tracks already, can grow by under a tenth, about 0.2 mV. The sign-off figure would still read about 14.3 and 14.4 mV (2.27% and 2.29%), over the 2.1% share. No metal was added.

Reconciling the flat model
--------------------------

``make flat-ir-reconcile`` (commit ``5750d1a``) runs the flat analysis on the top alone as the top's sign-off loads it: the run's layout and partition abstract (checked against the hashes in the run's ``report.json``), each partition one instance drawing its run's power, the top's cells from the top's power table, the same total power (checked against the run's 239.8 mW), the bumps of the run's die (their count checked against the run's), each feed point a 1.6 um box on its M9 strap, and the sign-off's resistances. It fails beyond 10% of the run's drop, and ``make flat-ir-cases`` sees it fail on a report whose drops read half as high again, and refuse another abstract, a changed partition power, half the bumps, a report without a drop, and a load other than the workload's own (14 of 14 cases, the eight older ones included, pass on the run's inputs). The mode reads the sign-off's figures::

    VDD       16.04    2.546      2.5457      +0.00%  (102.0, 283.0), u_partition4, ...
    VSS       16.19    2.570      2.5698      +0.00%  (102.0, 282.9), u_partition4, ...
    PASS the top alone is within 10% of the sign-off's drop on both rails

Each difference between the old flat model and the sign-off's, one at a time:

.. list-table:: Worst drop, % of 0.63 V
   :header-rows: 1

   * - load and model
     - VDD
     - VSS
   * - top alone at 1.0 times: sign-off run
     - 2.546
     - 2.570
   * - top alone: ``flat-ir-reconcile``
     - 2.546
     - 2.570
   * - same, sources as 2.0 um squares (old)
     - 2.543
     - 2.574
   * - same, M8 and M9 at the extraction rules' 0.338 and 0.356 ohm a square (old)
     - 2.481
     - 2.501
   * - same, in the router's drop solver
     - 1.437
     - 1.593
   * - the old model whole (router's solver, the platform's wire values, M8 and M9 from the rules, 2.0 um squares)
     - 1.357
     - 1.516
   * - flat at 1.25 times: old ``flat-ir``
     - 2.059
     - 2.205
   * - flat, router's solver, sign-off resistances and 1.6 um sources
     - 2.189
     - 2.340
   * - flat, the sign-off's solver and model (new ``flat-ir``)
     - 2.166
     - 2.278
   * - the same at 1.0 times (the drop is linear in the load)
     - 1.733
     - 1.822

The rows marked same, the old model whole and the flat row in the router's solver were run on scratch copies of the mode's inputs, with the sources given to the solver as squares of its own source file (2.546% and 2.574% with 1.6 um squares), and were not kept. The last row is the one above divided by 1.25, not a run.

- Source points: the old 2.0 um squares against the sign-off's 1.6 um boxes move the top alone by 0.2% of its drop or less.
- Via resistance: both models take 17.2, 11.8, 8.2 and 6.3 ohm a cut (V1 to V3, V4 and V5, V6 and V7, V8), so nothing differs.
- M8 and M9: the sign-off takes M7's 0.401 ohm a square for both, the old flat model the extraction rules' 8.45 and 8.89 ohm/um at the 0.04 um minimum width. The higher sign-off values add 2.6% and 2.8% to the top alone and, with the source boxes, 6% to the flat figure. The flat analysis now derives every value the sign-off's way, from the platform's wire values at each layer's minimum width, M8 and M9 taking M7's.
- Solver: the router's solver draws a macro's current spread over its pins and the sign-off's draws it at the middle row, which is the whole gap on the top alone (2.55% against 1.44%). On the flat layout the two read within 3% of each other. The flat analysis now runs in the sign-off's solver, and it reads the run's layout without Liberty, since a loaded timing corner makes that solver ignore the technology's resistances (it then read 95%).
- Current placement: flat, every partition cell draws its own current where it stands. At the same power this reads 1.733% and 1.822% against the top alone's 2.55% and 2.57%. The difference is the sign-off's row load, with the partitions' own pin straps in series.

With the models agreeing, the flat figure at 1.25 times the virus power is 13.64 mV (2.166%) on VDD and 14.35 mV (2.278%) on VSS, against the specification's 3%. The worst point of both rails is the sink of an action SRAM (``fakeram_256x64``) in ``u_partition0``, whose current the solver draws at the middle of each of its M4 pin straps, as the partition's own sign-off does. The top's own area reads 11.67 mV and 13.47 mV. These are estimates: the SRAMs draw their table's power plus the stated 5 mW (``fakeram_256x128``) and 3 mW (``fakeram_256x64``), from typical-only views.

``make ir-maps`` (commit ``0a72ac2``) draws each rail's flat drop beside the hot-spot bins into ``build/ir/maps/``, titled as estimates. The pictures of this run were not committed. The release run's are to be.

Not done: the top's drop check still fails, and ``signoff/pending`` was not changed here. The 2.1% and 0.3% shares stand. No strap width was tried on a layout. The split by layer is taken over the worst partition only, and the split of a partition's drop inside its own grid is the partition's own sign-off (0.13% and 0.16%). The flat figures rest on the SRAMs' stated currents and typical-only views.
