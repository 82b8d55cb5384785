source [file join [file dirname [info script]] settings.tcl]

# DESIGN
open_top_corners 4_cts
set ::clock_tree_built 1
# The constraints pick the register nearest the mean clock arrival as they are read, so the
# tree's wires are estimated first.
source $wire_rc_tcl
set_wire_estimates
estimate_parasitics -placement
apply_top_constraints 1
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_corners {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes $::setup_corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $::hold_corner -format end -group_path_count 5 -digits 1
}

# M6 USE OVER THE PARTITION ROWS
# Nets whose M6 guides cross the vertical line through the middle of a partition, against
# the M6 tracks over its height. The windows of the east column and the vectors of the west
# column cross the west partitions, the vectors of the east column the east ones.
proc report_m6_rows {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pitch [[$block findTrackGrid [$tech findLayer M6]] getGridY]
  set pitch [expr {[lindex $pitch 1] - [lindex $pitch 0]}]
  set lines {}
  foreach {name place} $::partition_places {
    set box [[$block findInst $name] getBBox]
    lappend lines [list $name $place [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set crossed {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M6"} {
        continue
      }
      set box [$guide getBox]
      foreach line $lines {
        lassign $line name place x y_low y_high
        if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] > $y_low && [$box yMin] < $y_high} {
          dict set crossed $name 1
        }
      }
    }
    foreach name [dict keys $crossed] {
      dict incr counts $name
    }
  }
  puts "M6 use over the partitions, at the middle of each"
  puts [format "%-14s %4s %7s %7s %7s" partition row nets tracks use]
  foreach line $lines {
    lassign $line name place x y_low y_high
    set tracks [expr {($y_high - $y_low) / $pitch}]
    set nets [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    puts [format "%-14s %4d %7d %7d %6.1f%%" $name [lindex $place 1] $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_file 5_route_congestion.rpt] -congestion_iterations 100 -verbose
report_m6_rows
estimate_parasitics -global_routing
report_corners "Global route"

# REPAIR ON GLOBAL ROUTES
set instances_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
puts "Repair: [expr {[llength [$block getInsts]] - $instances_before}] cells added on global routes"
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
extract_parasitics -ext_model_file $rc_rules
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
