source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common recovery.tcl]

# CORNERS
define_corners $setup_corner $hold_corner
foreach corner [list $setup_corner $hold_corner] {
  foreach lib [dict get $liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 4_cts.odb]
set ::clock_tree_built 1
apply_constraints
set_wire_rc -clock -layer $clock_wire_layer

proc report_corners {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes $::setup_corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $::hold_corner -format end -group_path_count 3 -digits 1
  report_clock_latency -corner $::setup_corner -digits 1
  report_clock_latency -corner $::hold_corner -digits 1
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [report_file 5_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners "Global route"

# REPAIR ON GLOBAL ROUTES
# Setup moved by up to 45 ps between these estimates and extraction after detailed routing,
# so this repair aims past zero.
set instances_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Release 1.2: the slack that repair leaves beyond the margin goes to power before the wires
# are drawn, so that the route does not have to be made again for it.
if {$route_recover_margin ne ""} {
  set reduced [reduce_drives $route_recover_margin]
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  puts [format "Recovery: %d drives reduced, setup slack %.1f, hold slack %.1f" $reduced [worst_slack -max] \
    [worst_slack -min]]
}
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
puts "Repair: [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}] cells added on global routes"
report_corners "Global route, repaired"
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 5_route_global_setup.rpt]

# DETAILED ROUTE
set drc_file [report_file 5_route_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set markers 0
if {[file exists $drc_file]} {
  set report [open $drc_file]
  foreach line [split [read $report] \n] {
    if {[string match violation* $line]} {
      incr markers
    }
  }
  close $report
}
puts "Detailed route: $markers DRC markers"

# The extraction below drops the router's patches, so the layout is saved first.
save_stage 5_route

# EXTRACTED TIMING
set spef_file [file join $build_dir 5_route.spef]
extract_routed $rc_rules
write_spef $spef_file
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $spef_file
}
report_corners "Detailed route, extracted"
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 5_route_setup.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 5_route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 5_route_electrical.rpt]

# SHIFT MODE HOLD
# Hold from the scan inputs is timed in shift mode alone, which no repair above sees. Ends
# under the hold margin there get one buffer ahead of their pin, the nets that changed are
# routed again, and the layout is saved and extracted anew. The session stays in shift mode
# from here, so the functional figures above are the stage's last.
set block [ord::get_db_block]

set before [layout_state]
global_route -start_incremental
set_mode shift
read_sdc $shift_sdc_file
with_output_to_variable shift_hold_ends {
  report_checks -path_delay min -scenes $hold_corner -slack_max $hold_margin -group_path_count 100 \
    -endpoint_path_count 1 -format end
}
set shift_pins {}
foreach line [split $shift_hold_ends \n] {
  if {[regexp {^(\S+/\S+) \(} $line -> pin]} {
    lappend shift_pins $pin
  }
}
set shift_pins [lsort -unique $shift_pins]
foreach pin $shift_pins {
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name shift_hold_eco
}
detailed_placement
set touched {}
dict for {key value} [layout_state] {
  if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
  if {[string match pin:* $key]} {
    lappend touched $value
    if {[dict exists $before $key]} {
      lappend touched [dict get $before $key]
    }
  } else {
    foreach iterm [[$block findInst [string range $key 5 end]] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
set rerouted [unroute [lsort -unique $touched]]
global_route -end_incremental
if {[llength $touched]} {
  detailed_route -output_drc $drc_file -verbose 1
}
puts "Shift mode: [llength $shift_pins] ends under the hold margin buffered, $rerouted nets routed again"
save_stage 5_route
extract_routed $rc_rules
write_spef $spef_file
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $spef_file
}
report_worst_slack -min -digits 1
