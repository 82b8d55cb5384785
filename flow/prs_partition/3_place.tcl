source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]

open_stage 2_pdn
apply_constraints

# GLOBAL PLACEMENT
# The scan enable gets its tree once the flops are placed. Until then its port is kept out of
# timing and repair, because an unbuffered enable on thousands of flops would steer the
# timing-driven placement wherever the constraints leave it free.
set_dont_touch [get_nets $scan_enable_port]
set_disable_timing [get_ports $scan_enable_port]
global_placement -timing_driven -density $place_density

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
global_placement -incremental -timing_driven -density $place_density
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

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
