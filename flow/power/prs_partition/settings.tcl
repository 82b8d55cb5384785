# RELEASE 1.2: PARTITION POWER RECOVERY
# The release flow's settings, with what release 1.2 changes after them. Outline, pins, pin
# order, grid, constraints, uncertainty, derates and margins stay as in release 1.1.
source [file join [file dirname [info script]] .. .. prs_partition settings.tcl]

# THREADS
# Placement, the tree and routing come out otherwise at another thread count: the same scripts
# gave -57 ps after the tree at eight threads and -155 ps at four. The variant's partition is
# laid out at four threads, whatever THREADS says, so that its layouts repeat.
set_thread_count 4

# POWER RECOVERY
# After setup repair on the tree and on global routes, paths keep this much setup slack (ps)
# and the rest goes to power. The repair on global routes aims at 30 ps, because setup moved
# by up to 45 ps from there to extraction, so recovery there leaves as much.
set recover_setup_margin 40
set route_recover_margin ""

# SPARE CELLS
# A grid of 30 um puts a group within 21 um of any point, and a group goes beside any cell
# still farther than the radius. The radius leaves room under 25 um for the cells that
# placement and repair move or add later. Groups keep 5.5 um from the SRAMs and 3 um from the
# die edges, and out of a band from 12 um west of the action column to its east side over
# the full height. With groups in that band, 6 um from the action SRAMs' pins and in the rows
# under them, detailed routing left 67 markers there where the layout without spares left
# none.
set spare_pitch 30.0
set spare_radius 21.0
set spare_halo 5.5
set spare_halo_ends 2.0
set spare_action_gap 12.0
set spare_edge 3.0
# A group stands in one row, about 5.3 um long.
set spare_rows 1
set spare_flop_groups 1

# CLOCK GATES
set port_gate_master ICGx1_ASAP7_75t_SL
# The buffer that takes the other loads of a port-enabled gate's enable driver
set enable_split_buffer BUFx2_ASAP7_75t_SL

# FINAL POWER RECOVERY
# On extracted wires at the finish, paths keep this much setup slack (ps), and the cells
# that recovery leaves at LVT and SLVT go to RVT where the worst path through them keeps
# the threshold margin. The flow's extraction read within a few ps of the sign-off's.
set final_recover_margin 15

# THRESHOLD RECOVERY
# On extracted wires at the finish, a cell goes to RVT where the worst path through it keeps
# this much setup slack (ps). The flow's extraction read within a few ps of the sign-off's.
set threshold_margin 20

# ROUTING
# With spare groups beside the action column, global routing at a reserve of a quarter of each
# layer ended over capacity where the datapath's wires cross the column (684 nets for 432
# tracks), so it keeps a fifth.
set route_adjustment 0.20
