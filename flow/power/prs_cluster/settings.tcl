# RELEASE 1.2: THE TOP LAID OUT AGAIN WITH SPARE CELLS
# The release flow's settings, with what release 1.2 changes after them.
source [file join [file dirname [info script]] .. .. prs_cluster settings.tcl]

# SPARE CELLS
# The top's own logic lies in the strips, the 12 um channels and the 6 um west strip beside
# the partitions, so groups may stand a micron clear of the partitions and of the die edge.
# Every third group holds a flop, because the core chains of 400 flops have room for about
# 60 more.
set spare_pitch 45.0
set spare_radius 23.0
set spare_halo 1.0
set spare_edge 1.0
# A group stands in four rows, about 2 um wide, to fit the 6 um west strip.
set spare_rows 4
set spare_flop_groups 3

# The channels are long and narrow, so the top needs about 120 groups for the radius, and
# its groups are smaller, to stay near 1% of its cells.
set spare_cells {
  inv INVx1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}

# PARTITION CLOCK PINS
# The tree builder reaches the partitions' clock pins this much earlier (ps) than their mean
# latency asks, and the delay cells at the pins make up the rest. With none, the pins of a
# top with release 1.2's partition came 8 to 40 ps late against the target at the tree stage
# and 22 ps late in flat timing, with no delay cell to take back.
set partition_tree_lead 50.0
