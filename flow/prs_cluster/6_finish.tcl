source [file join [file dirname [info script]] settings.tcl]

# DESIGN
open_top_corners 5_route
set ::clock_tree_built 1
set block [ord::get_db_block]

# The constraints pick the register nearest the mean clock arrival as they are read. Read
# before the parasitics, they took one clocked 44 ps ahead of the mean, and the repair passed
# vec_ready paths that sign-off found 41 ps short.
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner [file join $build_dir 5_route.spef]
}
apply_top_constraints 1
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner [file join $build_dir 5_route.spef]
}

# VECTOR PORT HOLD
# Flat timing counts the vector port's budgets from a register near the mean of all
# registers, which at FF is clocked 12 ps after the top's own reference and shares less of
# the tree with the merge's output registers, so it also takes off 18 ps less pessimism.
# vec_data[127] kept 23.3 ps of hold in the top's timing and missed by 7.4 ps flat, with 347
# more like it (Top routing 4, run 5). The repair below holds the vector outputs to a budget
# 40 ps stricter than the constraints' own. Their setup is not at stake, since they leave
# 500 ps to the outside.
set vector_hold_margin 40
set_output_delay {*}$::core -min [expr {-$vector_hold_margin}] [get_ports {vec_data vec_port vec_status vec_valid}]

proc report_corners {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes $::setup_corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $::hold_corner -format end -group_path_count 5 -digits 1
}

# TIMING ECO
# Where the extracted route misses, one round of repair runs on it. The wires of every net
# whose pins were moved, resized or split are removed and routed again.
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set state pin:[$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $state
}

# Nets that earlier stages held, bus wires and the scan enable tree, are opened to this
# repair where they break the slew or load limit. Opened all at once, the bus wires took
# 3,000 buffers against their length, and the detours around the partitions cost 240 ps.
proc violating_nets {report} {
  set block [ord::get_db_block]
  set names {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set found [get_pins -quiet $pin]
    if {[llength $found] == 0} {
      set found [get_ports -quiet $pin]
    }
    foreach object $found {
      set net [get_nets -quiet -of_objects $object]
      if {[llength $net]} {
        lappend names [get_full_name $net]
      }
    }
  }
  lsort -unique $names
}

proc marker_nets {drc_file} {
  set nets {}
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
          }
        }
      }
    }
    close $report
  }
  lsort -unique $nets
}

report_corners "Detailed route, extracted"

# ECO
# The router's own repair extracts, repairs, routes and extracts again, round by round, and
# takes back a round that made timing worse. Held bus wires that break the slew or load
# limit once extracted are opened to it first: a vector of the south row ran along the
# strip on M2 and M3 and read 0.46 ns. The OpenROAD round below put 1,075 cells into the
# 24 um east strip of the first outline and did not route clean there, so it stands only
# where the router has no repair of its own.
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
# The scan enable is free from here to the fill, because the timer reads the slews of its
# held tree as those of a constant net, and sign-off found 23 of its pins over the limit.
unset_case_analysis [get_ports $scan_enable_port]
with_output_to_variable violations {
  report_check_types -max_slew -max_capacitance -violators
}
set slew_violations [regexp -all {VIOLATED} $violations]
puts "ECO: setup slack [worst_slack -max], hold slack [worst_slack -min], $slew_violations slew and load violations"
set eco_needed [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $slew_violations}]
if {$eco_needed && [llength [info commands routed_repair]]} {
  set instances_before [llength [$block getInsts]]
  set opened 0
  foreach name [violating_nets $violations] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      unset_dont_touch [get_nets $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
          unset_dont_touch [get_cells [[$iterm getInst] getName]]
        }
      }
      incr opened
    }
  }
  puts "ECO: $opened held nets over the slew or load limit opened to repair"

  # The sign-off's extraction read slews up to 3 ps over the limit where this one read them
  # under it, and the repair mends slew only where it sees a violation, so it works to nine
  # tenths of the limit. Its rounds also go on for any gain, since the last misses at the
  # sign-off were 3 ps or less.
  set_max_transition 288 [current_design]
  set_cut_resistances
  routed_repair $rc_rules $eco_setup_margin $hold_margin $route_slew_margin $route_cap_margin 1
  set_max_transition 320 [current_design]
  set eco_drc_file [report_file 6_finish_eco_drc.rpt]
  drt::check_drc -output_file $eco_drc_file
  puts "ECO: [expr {[llength [$block getInsts]] - $instances_before}] cells added by repair on extracted wires"
} elseif {$eco_needed} {
  set before [layout_state]
  set instances_before [llength [$block getInsts]]
  set opened {}
  foreach name [violating_nets $violations] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend opened $name
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 0
        }
      }
    }
  }
  puts "ECO: [llength $opened] held nets opened to repair"
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup
  unset_case_analysis [get_ports $scan_enable_port]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  global_route -end_incremental
  set eco_drc_file [report_file 6_finish_eco_drc.rpt]
  detailed_route -output_drc $eco_drc_file -verbose 1
  puts "ECO: [expr {[llength [$block getInsts]] - $instances_before}] cells added, $rerouted nets routed again"

  # The ECO's buffers crowd the east strip where the buses turn into the merge, and the first
  # route after it left 22 markers there. The nets with markers are routed again from scratch.
  for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $eco_drc_file]
    if {![llength $names]} break
    puts "ECO: round $round, [unroute $names] nets with markers routed again"
    detailed_route -output_drc $eco_drc_file -verbose 1
  }
  puts "ECO: [llength [marker_nets $eco_drc_file]] nets with markers left"
}

# SLEW MARGIN BY THRESHOLD
# The sign-off's extraction read one vector wire 3.6 ps over the limit where this one read it
# 0.3 ps under. The driver of every net that reads within 2% of the limit here takes the
# SLVT cell of the same size, which has the same footprint and pins, so no wire moves.
set near_limit 313.6
set swapped {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $near_limit} continue
  set driver [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set driver [$driver getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL" || [$inst getName] in $swapped} continue
  $inst setDoNotTouch 0
  $inst swapMaster $faster
  lappend swapped [$inst getName]
}
puts "Slew margin: [llength $swapped] drivers of nets within 2% of the slew limit moved to SLVT: $swapped"
set_case_analysis 0 [get_ports $scan_enable_port]

# SETUP MARGIN BY THRESHOLD
# The repair's rounds stop a few picoseconds over met, where sign-off's extraction read the
# same layout up to 5 ps worse. Cells on paths within the margin take the SLVT cell of the
# same size, as above. Hold buffers and clock gates keep theirs, and a swap that breaks hold
# is taken back.
set setup_swap_margin 12
set setup_swapped {}
foreach path [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $setup_swap_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match hold* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL" || [dict exists $setup_swapped [$inst getName]]} continue
    dict set setup_swapped [$inst getName] [list $master [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    $inst swapMaster $faster
  }
}
set restored 0
foreach path [find_timing_paths -path_delay min -scenes $hold_corner -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $setup_swapped $name]} continue
    lassign [dict get $setup_swapped $name] master held
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
    dict unset setup_swapped $name
    incr restored
  }
}
dict for {name entry} $setup_swapped {
  [$block findInst $name] setDoNotTouch [lindex $entry 1]
}
puts "Setup margin: [dict size $setup_swapped] cells on paths within $setup_swap_margin ps moved to SLVT,\
  $restored taken back for hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILL
# Decaps take the wider gaps and fillers the rest, so every row is filled.
filler_placement [concat $decap_cells $filler_cells]
check_placement

proc drc_markers {file} {
  detailed_route -check_only -output_drc $file
  set report [open $file]
  set text [read $report]
  close $report
  return [regexp -all -line {^violation} $text]
}

# Decaps that break a rule against the routed wires give way to plain fillers.
set drc_file [report_file 6_finish_drc.rpt]
set markers [drc_markers $drc_file]
set offending {}
set report [open $drc_file]
foreach line [split [read $report] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    foreach inst [$block getInsts] {
      if {![string match DECAP* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[ord::dbu_to_microns [$box xMin]] <= $x1 && [ord::dbu_to_microns [$box xMax]] >= $x0 &&
          [ord::dbu_to_microns [$box yMin]] <= $y1 && [ord::dbu_to_microns [$box yMax]] >= $y0} {
        lappend offending $inst
      }
    }
  }
}
close $report
set offending [lsort -unique $offending]
foreach inst $offending {
  odb::dbInst_destroy $inst
}
if {[llength $offending]} {
  filler_placement $filler_cells
}
puts "Fill: $markers DRC markers after fill, [llength $offending] decaps replaced by fillers"
if {[llength $offending]} {
  set markers [drc_markers $drc_file]
}
puts "Final layout: $markers DRC markers"

# SUPPLIES
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL LAYOUT
# The stage runner looks for the stage's own database, and the hand-off reads 6_final.
save_stage 6_final
write_db [file join $build_dir 6_finish.odb]

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp \
      [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir 6_final.v]

# EXTRACTED TIMING
set spef_file [file join $build_dir 6_final.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $spef_file
}
report_corners "Final, extracted"
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 6_finish_setup.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 6_finish_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_finish_electrical.rpt]

# GDS
# The layout streams with the kit's cells and the partition's own GDS.
set gds_file [file join $build_dir 6_final.gds]
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
  -rd def_file=[file join $build_dir 6_final.def] -rd gds_file=$gds_file \
  -rd partition_lef=$partition_lef -rd partition_gds=$partition_gds >@ stdout 2>@ stderr

# PICTURE
exec env QT_QPA_PLATFORM=offscreen PARTITION_LEF=$partition_lef \
  DEF=[file join $build_dir 6_final.def] IMAGE=[file join $build_dir 6_final.png] \
  openroad -exit -no_splash [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr

