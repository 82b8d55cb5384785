source [file join [file dirname [info script]] .. common load.tcl]

# PARTITION VIEWS
# The partition's layout writes its abstract. PARTITION_LEF and PARTITION_LIB name other
# views, such as a stand-in made before that layout exists.
proc view_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [file normalize $::env($variable)]
  }
  return $default
}
set partition_lef [view_file PARTITION_LEF build/prs_partition/abstract/prs_partition.lef]
set partition_lib [view_file PARTITION_LIB build/prs_partition/abstract/prs_partition_ss.lib]
set partition_libs [dict create \
  SS $partition_lib \
  FF [view_file PARTITION_LIB_FF build/prs_partition/abstract/prs_partition_ff.lib]]

proc open_top_netlist {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::sram_lefs [list $::partition_lef]] {
    read_lef $lef
  }
  read_libraries
  read_liberty $::partition_lib
  read_verilog $::netlist
  link_design $::level
}

proc open_top_stage {stage} {
  open_stage $stage
  read_liberty $::partition_lib
}

# Setup at the slow corner and hold at the fast one, each with the partition's own view
proc open_top_corners {stage} {
  define_corners $::setup_corner $::hold_corner
  foreach corner [list $::setup_corner $::hold_corner] {
    foreach lib [concat [dict get $::liberty_files $corner] [list [dict get $::partition_libs $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [file join $::build_dir $stage.odb]
}

# Placement maps new cells to RVT and LVT. Repair after the tree may also take SLVT, which
# the top did not use at all, for the port paths that cross a partition or the die.
proc apply_top_constraints {{slvt 0}} {
  apply_constraints
  if {!$slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
  set_wire_estimates
}

# The long nets of the top run on M6 and M7 over the partitions. With the platform's signal
# wire they look about twice as resistive, and repair buffers them over the partitions, so
# the top is estimated on M6 and M7. M8 and M9 have no resistance in the platform, which
# stops the drop analysis, so they get the extraction rules' values.
proc set_wire_estimates {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -signal -layers {M6 M7}
  set_wire_rc -clock -layer M5
}

# FLOORPLAN
# The die follows from the partition outline, the strips and the channels. At 24 um the east
# strip held 3,089 um2 of placed cells in 7,361 um2 of rows, the merge and the repeaters of
# the vectors that turn into it, and a timing ECO on the routed layout found no room there.
# The north and south strips hold the passing stages, the configuration unit and the scan
# and reset trees.
set strip_west 6.0
set strip_east 30.0
set strip_south 22.0
set strip_north 22.0
set channel_width 12.0

# Partition origins snap to 0.048 um, the M4 and M5 pitch, so that their pins stay on the
# top's tracks.
set macro_grid 0.048
set partition_halo 1.0

# Port N enters next to its partition. Rows count from the south, the even port of a row
# sits in the west column and the odd one in the east column.
set partition_places {
  u_partition0 {0 0}
  u_partition1 {1 0}
  u_partition2 {0 1}
  u_partition3 {1 1}
  u_partition4 {0 2}
  u_partition5 {1 2}
}

# Top-logic regions, by instance name
set merge_pattern {^u_vector_merge[./]}
set config_pattern {^u_config_unit[./]}

# Each reset synchronizer stands at a port's pin or in the vertical channel, at the die's
# middle or at a given height (um). The core reset's second stage launches a one-cycle path
# to a gate at every handshake port and partition pin, so it stands near the middle of the
# die. Under the core_rst_n pin it left 520 um to the gate of hdr0_ready, and the ready
# ports missed by up to 43 ps. Its bypass gate also passes core_rst_n straight to the header
# ready ports on the west edge (550 ps port to port), so it stands at 234 um, midway
# between hdr0_ready and hdr5_ready, where the way from the core_rst_n pin through the gate
# to either end is the same. At the die's middle (184 um) hdr5_ready missed by 1.5 ps. The
# bus reset reaches both passing stages, at the south and north edges, from the middle of
# the channel.
set reset_sync_places {u_core_reset_sync {channel 234.0} u_bus_reset_sync channel}

# SCAN
# The partitions' chains pass through on the first scan ports. The top's own chains follow,
# those of core_clk first and then those of bus_clk, each chain in one domain.
set package_file [open rtl/prs_pkg.sv]
set package_text [read $package_file]
close $package_file
foreach name {PARTITIONS PARTITION_SCAN_CHAINS TOP_CORE_SCAN_CHAINS TOP_BUS_SCAN_CHAINS} {
  if {![regexp "$name\\s*=\\s*(\[0-9\]+)" $package_text -> value]} {
    error "no $name in rtl/prs_pkg.sv"
  }
  set package($name) $value
}
set scan_first_port [expr {$package(PARTITIONS) * $package(PARTITION_SCAN_CHAINS)}]
set scan_chain_plan [list {core_clk rise} $package(TOP_CORE_SCAN_CHAINS) {bus_clk rise} $package(TOP_BUS_SCAN_CHAINS)]
set scan_chain_limit 400
set scan_edge_domains [list {bus_clk rise}]
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# PINS
# Centre of a partition pin in database units, along x or y
proc iterm_centre {inst_name pin_name axis} {
  set box [[[$::block findInst $inst_name] findITerm $pin_name] getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pin pitch in tracks of the layer
set pin_step {M4 2 M5 2 M6 2 M7 2}
set window_west_layer M4 ;# windows of the west column enter its pins straight
set window_east_layer M6 ;# windows of the east column cross the west column
set vector_layer M4
set pass_layer M7
set north_layer M5

# POWER GRID
set rail_width 0.018

# Strap sets as width, spacing between the VDD and VSS strap, pitch and offset of the first
# VDD strap's centre from the core's edge, in um. Over a partition a set blocks 12 of 135 M6
# tracks a pitch and 20 of 225 M7 tracks (both 9%), which leaves the windows, vectors and
# passing bus their room. M7 centres a pair on the vertical channel. M6 starts as near the
# core's south edge as leaves the partitions' middle rows clear for the row straps below
# (with the first pair 8 um up, the pass stages in the south-east corner dropped 3.6 mV
# more). M8 and M9 follow the bumps, in the bump script.
set straps {
  M5 {0.12 0.072 5.4 1.5}
  M6 {0.288 0.096 8.64 rows}
  M7 {0.544 0.544 14.4 channel}
}

# M6 pairs on each partition's middle row: the first strap of each pair, in strap pitches
# from the row, and their clearance to the other M6 straps (um)
set row_strap_starts {-1.5 0.75}
set row_strap_clearance 0.5

# Middle rows of the partitions, in die coordinates, from the centre of each one's VDD pins
proc partition_rows {} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "prs_partition"} {
      set pins [[$inst findITerm VDD] getBBox]
      lappend rows [expr {([$pins yMin] + [$pins yMax]) / 2}]
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  lmap row [lsort -integer -unique $rows] { expr {$row / double($dbu)} }
}

proc strap_set {layer} {
  lassign [dict get $::straps $layer] width spacing pitch offset
  if {$offset eq "channel"} {
    set west_right {}
    set east_left {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq "prs_partition"} {
        set box [$inst getBBox]
        lappend west_right [$box xMax]
        lappend east_left [$box xMin]
      }
    }
    set dbu [$::block getDbUnitsPerMicron]
    set centre [expr {([tcl::mathfunc::min {*}$west_right] + [tcl::mathfunc::max {*}$east_left]) / 2.0 / $dbu}]
    set offset [expr {fmod($centre - ($width + $spacing) / 2.0, $pitch)}]
  } elseif {$offset eq "rows"} {
    set step [expr {$width + $spacing}]
    set below [expr {[tcl::mathfunc::min {*}$::row_strap_starts] * $step - $width / 2}]
    set above [expr {[tcl::mathfunc::max {*}$::row_strap_starts] * $step + $step + $width / 2}]
    set core_edge [expr {[[$::block getCoreArea] yMin] / double([$::block getDbUnitsPerMicron])}]
    set low [expr {$width / 2 + $step + $::row_strap_clearance}]
    set high [expr {$pitch - $width / 2 - $::row_strap_clearance - ($above - $below)}]
    set found ""
    for {set candidate 0.0} {$candidate < $pitch && $found eq ""} {set candidate [expr {$candidate + 0.048}]} {
      set clear 1
      foreach row [partition_rows] {
        set place [expr {fmod($row + $below - $core_edge - $candidate + 2 * $pitch, $pitch)}]
        if {$place < $low || $place > $high} {
          set clear 0
        }
      }
      if {$clear} {
        set found $candidate
      }
    }
    if {$found eq ""} {
      error "no M6 offset leaves the partition rows [partition_rows] clear"
    }
    set offset $found
  }
  return [list $width $spacing $pitch $offset]
}

# PLACEMENT
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7
set vector_repeater_rows 8
set strip_leg 100.0 ;# um of south strip a vector wire may run before it repeats
set vector_climb_spread 0.5 ;# share of its climb over which a partition's channel repeaters spread
set pass_strip_spread 80.0 ;# um about each channel over which the east strip's passing repeaters spread
set pass_stage_rows 3

# A fan-out limit has repair build trees for the synchronized resets. Without one, the
# reset nets of the passing stages got long chains of buffers and missed by up to 180 ps.
set max_fanout 24

# CLOCK TREE
# Each partition's clock pin is a sink of the core tree with the insertion delay that its
# view gives (max_clock_tree_path), so the tree clocks the partitions' registers together
# with the top's own. The skew bound keeps room under the 100 ps that both levels share.
set hold_corner FF
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 40
# Delay cells that may stand before a partition's clock pin, from about 10 to 25 ps at SS
set clock_delay_buffers {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R}
set partition_mean_tolerance 2.0
# The partitions' registers are aimed this far after the top's own at the tree stage, because
# once routed and extracted the top's registers came out later against the partitions' than
# the tree stage's estimate had them: 3.0 to 15.1 ps (10.3 on average, Top routing 4, run 3),
# and 6.5 ps in run 8, where the partitions stood 11.1 ps after the top on average at this
# stage and 4.5 ps after it at SS flat. The top's tree also speeds up about 2 ps more than
# the partitions' from SS to FF (4.5 and 6.5 ps), so the flat mean is met at both corners
# with the partitions about 1 ps before the top at SS, which this target aims at.
set partition_mean_target 5.0
set partition_delay_limit 4
set late_derate 1.05

# Bus repeaters with more wire than this ahead of them (um)
set long_wire 60
set long_wire_repeater BUFx16f_ASAP7_75t_R
set free_wire 200

# RESET TREES
set reset_synchronizers {u_core_reset_sync u_bus_reset_sync}
set reset_fanout 12
set reset_leaf_buffer BUFx4f_ASAP7_75t_R
set reset_trunk_buffer BUFx12f_ASAP7_75t_R
set removal_buffers 4 ;# ahead of the synchronizers, for removal in shift mode

# REPAIR
set late_port_buffer BUFx12f_ASAP7_75t_R
set eco_setup_margin 10
set route_slew_margin 20
set route_cap_margin 10
set setup_margin 5
set slew_margin 20
set hold_margin 6
set hold_buffer_percent 30


# ROUTING
# Global routing keeps a tenth of M2 to M5 and a twentieth of M6 and M7 in reserve for the
# detailed router. With a quarter held back everywhere, as in the partition, the channel
# mouths on the east strip overflowed by up to 59 tracks. M6 and M7 carry the long buses
# over the partitions on straight tracks with few vias.
set route_adjustments {M2-M5 0.1 M6-M7 0.05}
set route_setup_margin 10
set rc_rules [file join $platform_dir rcx_patterns.rules]

# FINISH
# The filler placer matches each gap's threshold implant, so every flavor needs its own.
set decap_cells {}
set filler_cells {}
foreach vt $vt_flavors {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set partition_gds [view_file PARTITION_GDS build/prs_partition/6_final.gds]
