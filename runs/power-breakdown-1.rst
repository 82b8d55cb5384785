Power breakdown 1: release 1.1's partition and top by group and class
=====================================================================

Where release 1.1's power goes, before any layout of release 1.2. The figures are the sign-off's own, from the power check of make-signoff-7 (commit ``adc063b``, runs ``prs_partition-state_limit`` and ``prs_cluster-state_limit``): the virus workload on the final netlists, SS corner, extracted parasitics, with the SRAMs' typical-only views and their stated 5 and 3 mW, so every figure here is an estimate in the sense of the README. The classes come from ``scripts/power_classes.py``, which reads the run's ``power/instances.tsv``, ``layout/final.v`` and ``report.json``, puts every instance in one class by its master or name, and fails on an instance it can't place, a line it can't parse, or classes that do not add up to the run's standard-cell power (its bad cases: ``tests/cases/power_classes_bad.sh``). The tables below are its output; the class tables are committed as ``runs/power-classes-1.1.tsv`` (partition) and ``runs/power-classes-1.1-top.tsv`` (top).

Partition
---------

Sign-off groups (mW): clock 1.212, sequential 2.484, combinational 6.063, macro 27.386; internal 14.954, switching 5.323, leakage 0.869; total 37.145. The standard cells draw ``power_mw - macro_power_mw`` = 9.759 mW. The SRAMs draw 11.386 mW in their own views and the stated 16 mW on top.

.. list-table:: Standard cells by class, mW
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - flops and latches (internal mostly clock pins)
     - 6,816
     - 1.977
     - 0.457
     - 0.050
     - 2.484
     - 25.5%
   * - clock gates
     - 107
     - 0.045
     - 0.004
     - 0.000
     - 0.050
     - 0.5%
   * - clock tree buffers (switching: the leaf nets)
     - 491
     - 0.460
     - 0.697
     - 0.004
     - 1.162
     - 11.9%
   * - hold buffers on scan links
     - 187
     - 0.003
     - 0.001
     - 0.000
     - 0.004
     - 0.0%
   * - hold buffers, other
     - 3,708
     - 0.108
     - 0.027
     - 0.008
     - 0.144
     - 1.5%
   * - port buffers
     - 1,051
     - 0.036
     - 0.110
     - 0.010
     - 0.155
     - 1.6%
   * - scan enable and test mode trees
     - 571
     - 0.000
     - 0.000
     - 0.005
     - 0.005
     - 0.1%
   * - repair buffers
     - 3,124
     - 0.320
     - 1.634
     - 0.125
     - 2.079
     - 21.3%
   * - logic
     - 17,639
     - 1.240
     - 2.286
     - 0.150
     - 3.675
     - 37.7%
   * - tie cells
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     - 33,698
     -
     -
     -
     - 9.759
     - 100%

Leakage of the standard cells by threshold: RVT 25,823 cells 0.061 mW, LVT 5,013 cells 0.059 mW, SLVT 2,862 cells 0.233 mW (81 nW a cell at SS, 100 C).

What the classes say, read from the same run with scratch listings of the netlist that were not kept:

- Repair buffers draw a fifth of the cells' power, four fifths of it as switching on the nets they drive. 1.10 mW of their 1.63 mW of switching is on nets with more than 16 loads, and the largest of these drive 28 to 37 byte-multiplexer inputs each (``AO32x1``, ``AO32x2``, ``OA332x1``): the selects of the context windows' and extractor's multiplexers. A buffer there carries a load that stays without it, so removing buffers gives back only their own internal power (0.32 mW for all of them) and input pins; the loads themselves fall with smaller multiplexer cells (439 are ``AO32x2``) and shorter select wires.
- Logic is the largest class, half of it switching. Its internal power (1.24 mW) and the input pins that its drivers charge fall with smaller cells off the critical paths.
- Hold buffers draw 0.148 mW in all. Those on scan links draw 4 uW: in the functional mode a link carries a flop's output to the next flop's scan input, and only 187 of the 3,895 hold buffers lie on links. Restitching the chains within leaves would give nothing worth its risk.
- SLVT cells are 8.5% of the cells and two thirds of the cells' leakage.
- Flops draw a quarter, four fifths of it internal power at their clock pins, which the RTL's clock gates set. 450 flops are of drive 2 to 4.
- The tree's leaf nets carry 0.70 mW of switching (flop clock pins and wire) and its 491 buffers 0.46 mW of internal power; the tree is 9 to 11 levels deep.

Top
---

Sign-off groups (mW): clock 1.955, sequential 7.278, combinational 20.155, macro 222.872 (the six partitions); internal 14.189, switching 13.388, leakage 1.811; total 252.260. The top's own standard cells draw 29.388 mW: channel repeaters 8.388, flops 7.278, repair buffers 4.725, port buffers 3.401, clock tree 1.938, hold buffers 1.794 (0.328 of them on scan links), logic 1.225, scan link buffers 0.284. SLVT cells leak 1.581 mW of the top's 1.811. Release 1.2's limit on the top is its own cells at no more than 29.388 mW plus 2%, 29.976 mW.
