source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common scan_links.tcl]

open_stage 2_pdn
apply_constraints

# CONTEXT WINDOW REGIONS
# A window's cells are its registers and the byte multiplexers right ahead of them. Cells
# one level further ahead that feed both windows are the shared shift logic.
set block [ord::get_db_block]
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  return $pins
}
proc cell_names {cells} {
  lsort -unique [lmap cell $cells { get_full_name $cell }]
}
set window_cells {}
set window_inputs {}
set window_cones {}
foreach context {0 1} {
  set registers [get_cells -filter "is_sequential == true" u_window_buffer.g_context\[$context\].*]
  lappend window_cells [cell_names $registers]
  lappend window_inputs [cell_names [get_fanin -to [data_pins $registers] -levels 1 -only_cells]]
  lappend window_cones [cell_names [get_fanin -to [data_pins $registers] -levels 2 -only_cells]]
}
set shared_cells {}
foreach name [lindex $window_cones 0] {
  if {$name in [lindex $window_cones 1] && [[[$block findInst $name] getMaster] getType] eq "CORE"
      && ![[[$block findInst $name] getMaster] isSequential]} {
    lappend shared_cells $name
  }
}
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set region_height [expr {$context_region_area / $context_region_width}]
foreach context {0 1} centre $context_region_centres {
  set members [lindex $window_cells $context]
  foreach name [lindex $window_inputs $context] {
    if {$name ni $shared_cells && $name ni $members} {
      lappend members $name
    }
  }
  set south [expr {$core_south + $centre * $core_height - $region_height / 2}]
  set region [odb::dbRegion_create $block context_$context]
  odb::dbBox_create $region \
    [ord::microns_to_dbu $context_region_west] [ord::microns_to_dbu $south] \
    [ord::microns_to_dbu [expr {$context_region_west + $context_region_width}]] \
    [ord::microns_to_dbu [expr {$south + $region_height}]]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region context_$context]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
  set_placement_padding -instances [get_cells $members] \
    -left $context_member_padding -right $context_member_padding
  puts [format "Region context_%d: %d cells, %.1f x %.1f um from (%.1f, %.1f)" $context \
    [llength $members] $context_region_width $region_height $context_region_west $south]
}

# The shift network feeds both windows further ahead too, and its deeper levels stood packed
# between the regions, so it is padded as deep as the settings say.
set deep_cones {}
foreach context {0 1} {
  set registers [get_cells -filter "is_sequential == true" u_window_buffer.g_context\[$context\].*]
  set cone {}
  foreach name [cell_names [get_fanin -to [data_pins $registers] -levels $shared_logic_levels -only_cells]] {
    dict set cone $name 1
  }
  lappend deep_cones $cone
}
dict for {name _} [lindex $deep_cones 0] {
  set inst [$block findInst $name]
  if {[dict exists [lindex $deep_cones 1] $name] && [$inst getGroup] eq "NULL"
      && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
    lappend shared_cells $name
  }
}

# The extractor's lane registers and the field multiplexers ahead of them draw the next most
# power per area, beside the shift logic, so they are padded the same way.
set lane_registers [get_cells -filter "is_sequential == true" u_extractor.lane_data*]
foreach name [cell_names [get_fanin -to [data_pins $lane_registers] -levels 2 -only_cells]] {
  set master [[$block findInst $name] getMaster]
  if {[$master getType] eq "CORE" && ![$master isSequential]} {
    lappend shared_cells $name
  }
}
set padded [concat [lsort -unique $shared_cells] [cell_names $lane_registers]]
set_placement_padding -instances [get_cells $padded] \
  -left $shared_logic_padding -right $shared_logic_padding
puts "Shift and field logic: [llength $padded] cells padded"

# GLOBAL PLACEMENT
# The scan enable gets its tree once the flops are placed. Until then its port is kept out of
# timing and repair, because an unbuffered enable on thousands of flops would steer the
# timing-driven placement wherever the constraints leave it free.
set_dont_touch [get_nets $scan_enable_port]
set_disable_timing [get_ports $scan_enable_port]
# The placer's timing estimates and its view of the routes take the routing layers and the
# reserve of each layer that global routing keeps. Without them, four placements with spare
# groups ended global routing over capacity at the action column; with them, the same flow
# routed within capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_placement -timing_driven -density $place_density

# SPARE CELLS
# Groups go on the first placement, clear of the SRAMs and the context regions, and stand
# still while the placement is refined around them.
set keepouts {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x1 y1 x2 y2
  if {[string match *u_action* [$inst getName]]} {
    # The action column's west gap and the rows below and above it, where the datapath's
    # wires reach the action SRAMs' pins and cross the column
    lappend keepouts [list [expr {$x1 - $spare_action_gap}] [ord::dbu_to_microns [$core yMin]] \
      [expr {$x2 + $spare_halo}] [ord::dbu_to_microns [$core yMax]]]
  } else {
    lappend keepouts [list [expr {$x1 - $spare_halo}] [expr {$y1 - $spare_halo_ends}] \
      [expr {$x2 + $spare_halo}] [expr {$y2 + $spare_halo_ends}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set spares [add_spare_groups $spare_pitch $spare_radius $keepouts [$block findNet core_clk] \
  [$block findNet $scan_enable_port]]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# SCAN CHAINS
# Chains are stitched on the first placement, and the incremental placement that follows
# draws each flop toward its neighbours in the chain.
stitch_scan_chains $scan_chain_count $scan_chain_limit $buffer_master [file join $build_dir scan]
unset_disable_timing [get_ports $scan_enable_port]
unset_dont_touch [get_nets $scan_enable_port]
lassign [buffer_scan_enable $scan_enable_port $scan_enable_fanout $scan_enable_buffer \
  $scan_enable_upper_buffer $scan_enable_upper_fanout] scan_cells scan_nets
set_dont_touch [get_cells [concat $scan_cells scan_out_buffer_*]]
set_dont_touch [get_nets $scan_nets]

# The test mode input is held by case analysis too, and gets a tree of the same kind.
unset_dont_touch [get_nets $test_mode_port]
lassign [buffer_scan_enable $test_mode_port $scan_enable_fanout $scan_enable_buffer \
  $scan_enable_upper_buffer $scan_enable_upper_fanout] test_cells test_nets
set_dont_touch [get_cells $test_cells]
set_dont_touch [get_nets $test_nets]
global_connect

# The scan output buffers stand at their ports, and are held there while the flops move.
set port_buffers [lmap cell [get_cells scan_out_buffer_*] { [ord::get_db_block] findInst [get_full_name $cell] }]
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
puts "Regions: [adopt_window_drivers $context_driver_passes] drivers of window cells joined their groups"
global_placement -incremental -timing_driven -density $place_density
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# REPAIR AND LEGALIZATION
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
hold_spares $spares
estimate_parasitics -placement
repair_design
puts "Regions: [adopt_window_drivers $context_driver_passes] drivers of window cells joined their groups"
detailed_placement
check_placement

# SCAN LINKS
# Under the functional mode's case analysis a scan input is a don't-care, and the placer's
# repair once moved three of them onto the outputs of logic inverters nearby, which broke a
# chain. Each link must still reach its scan input from the last flop's output through
# buffers alone, or the scan input goes back on that output.
puts "Scan links: [mend_scan_links [file join $build_dir scan flops.tsv]] scan inputs put back on their chain"

# REPORTS
estimate_parasitics -placement
report_design_area

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "Placement: %.1f%% of the core used by cells, taps and SRAMs" [expr {100.0 * $used / $core_area}]]
puts [format "Placement: %d cells, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > [report_file 3_place_paths.rpt]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 3_place_electrical.rpt]

save_stage 3_place
