source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]

# CORNERS
define_corners $setup_corner $hold_corner
foreach corner [list $setup_corner $hold_corner] {
  foreach lib [dict get $liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 5_route.odb]
set ::clock_tree_built 1
apply_constraints
set_wire_rc -clock -layer $clock_wire_layer
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner [file join $build_dir 5_route.spef]
}

# TIMING ECO
# Repair runs on the extracted route, for the long nets whose detours the global routes did
# not show. The wires of every net whose pins were moved, resized or split are removed and
# routed again.
puts [format "ECO: setup slack %.1f, hold slack %.1f before" [worst_slack -max] [worst_slack -min]]

# Nets that the router leaves with a marker are routed again from scratch.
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


set block [ord::get_db_block]
set eco_drc_file [report_file 6_finish_eco_drc.rpt]
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
if {[llength [info commands routed_repair]]} {
  # The router's own repair extracts, repairs, routes and extracts again, round by round,
  # and takes back a round that made timing worse. The OpenROAD round below lost 56 ps on
  # one run and 67 on another, on nets rerouted round their new buffers.
  set instances_before [llength [$block getInsts]]
  set_cut_resistances
  routed_repair $rc_rules $eco_setup_margin $hold_margin $route_slew_margin $route_cap_margin
  drt::check_drc -output_file $eco_drc_file
  puts "ECO: [expr {[llength [$block getInsts]] - $instances_before}] cells added by repair on extracted wires"
} else {
  set block [ord::get_db_block]
  set before [layout_state]
  set instances_before [llength [$block getInsts]]
  global_route -start_incremental

  # Repair runs only where the extracted wires show a miss. On a clean route it still buffered
  # nets that the global routes showed slow, with weak buffers on long wires, and lost 56 ps.
  # Inverters and buffers whose loads see a slew within the margin of the limit are sized up,
  # which adds no net, and other drivers are left to the repair.
  proc stronger_cell {master} {
    if {![regexp {^(INV|BUF)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
      return ""
    }
    set best ""
    set best_size 0
    foreach candidate [get_lib_cells */${kind}x*_$suffix] {
      set name [get_name $candidate]
      if {[regexp "^${kind}x(\[0-9\]+)_$suffix\$" $name -> candidate_size] && $candidate_size >= 2 * $size &&
          ($best eq "" || $candidate_size < $best_size)} {
        set best $name
        set best_size $candidate_size
      }
    }
    return $best
  }

  set_max_transition [expr {$slew_limit * (100 - $route_slew_margin) / 100.0}] [current_design]
  with_output_to_variable slews {
    report_check_types -max_slew -violators
  }
  set_max_transition $slew_limit [current_design]
  set resized 0
  set other_drivers 0
  foreach line [split $slews \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
    set master [get_name [get_lib_cells -of_objects $inst]]
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      replace_cell $inst $stronger
      incr resized
    } else {
      incr other_drivers
    }
  }
  puts "ECO: $resized drivers sized up for slew, $other_drivers others left to repair"
  with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  if {[string trim $electrical] ne ""} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  # Ends that the repair left under the hold margin get one buffer ahead of their pin. A full
  # hold repair here also pads hundreds of ends that meet the margin, and the rerouting of
  # their nets cost up to 70 ps of setup on the reset paths.
  with_output_to_variable hold_ends {
    report_checks -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1 -format end
  }
  set hold_pins {}
  foreach line [split $hold_ends \n] {
    if {[regexp {^(\S+/\S+) \(} $line -> pin]} {
      lappend hold_pins $pin
    }
  }
  foreach pin [lsort -unique $hold_pins] {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name hold_eco
  }
  puts "ECO: [llength [lsort -unique $hold_pins]] ends under the hold margin buffered"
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

  # Nets that the router left with a marker are routed again from scratch too.
  set touched [concat $touched [marker_nets [report_file 5_route_drc.rpt]]]
  set rerouted [unroute [lsort -unique $touched]]
  global_route -end_incremental
  detailed_route -output_drc $eco_drc_file -verbose 1
  puts "ECO: [expr {[llength [$block getInsts]] - $instances_before}] cells added, $rerouted nets routed again"
}

# POWER RECOVERY ON THE ROUTED LAYOUT
# Repair on global routes and on extracted wires takes back much of what recovery after the
# tree gave, so slack beyond the margin goes to power once more here, on extracted wires.
# Cells that change size move their pins, and those nets are routed again. A repair round then
# mends the ends that the new wires left short: on one layout recovery gave 3,064 cells
# another size or threshold, the new wires left setup at -82 ps, and the round closed it.
source [file join [file dirname [info script]] .. common recovery.tcl]
# Markers left by a detailed route get up to two rounds on their own nets. Extraction stops on
# a short, so the recovery's reroute is mended so before its wires are extracted: on one
# layout it ended with 3 markers after 30 passes, and the extraction stopped on them.
proc mend_markers {what} {
  for {set round 1} {$round <= 2} {incr round} {
    set names [marker_nets $::eco_drc_file]
    if {![llength $names]} break
    puts "$what: round $round, [unroute $names] nets with markers routed again"
    detailed_route -output_drc $::eco_drc_file -verbose 1
  }
  puts "$what: [llength [marker_nets $::eco_drc_file]] nets with markers left"
}
proc read_extraction {name} {
  extract_routed $::rc_rules
  set file [file join $::build_dir $name.spef]
  write_spef $file
  foreach corner [list $::setup_corner $::hold_corner] {
    read_spef -corner $corner $file
  }
}
if {$final_recover_margin ne ""} {
  read_extraction 6_recover
  puts [format "Recovery: setup slack %.1f, hold slack %.1f before" [worst_slack -max] [worst_slack -min]]
  set before [layout_state]
  global_route -start_incremental
  # The router takes a whole recovery back when it leaves any end short: on one layout its
  # 4,133 resized cells left one end at -0.1 ps, and nothing was kept. It tries again with a
  # margin 5 ps larger, twice.
  foreach margin [list $final_recover_margin [expr {$final_recover_margin + 5}] \
      [expr {$final_recover_margin + 10}]] {
    repair_timing -recover_power 100 -setup_margin $margin
    if {[layout_state] ne $before} break
    puts "Recovery: nothing kept at a margin of $margin ps"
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
    } elseif {[set inst [$block findInst [string range $key 5 end]]] ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  set rerouted [unroute [lsort -unique $touched]]
  global_route -end_incremental
  detailed_route -output_drc $eco_drc_file -verbose 1
  mend_markers Recovery
  read_extraction 6_recover
  puts [format "Recovery: %d nets routed again, setup slack %.1f, hold slack %.1f after" $rerouted \
    [worst_slack -max] [worst_slack -min]]
  if {[llength [info commands routed_repair]] && ([worst_slack -max] < 0 || [worst_slack -min] < $hold_margin)} {
    set_cut_resistances
    routed_repair $rc_rules $eco_setup_margin $hold_margin $route_slew_margin $route_cap_margin
    drt::check_drc -output_file $eco_drc_file
  }
}

# THRESHOLD RECOVERY
# Cells off the critical paths then go from LVT and SLVT to RVT, which leak 5 and 30 times
# less at SS. Only masters of the same footprint change, so no wire moves.
if {$threshold_margin ne ""} {
  read_extraction 6_thresholds
  lassign [raise_thresholds $threshold_margin] raised kept
  puts [format "Thresholds: %d cells raised to RVT, %d kept for setup; setup slack %.1f, hold slack %.1f" \
    $raised $kept [worst_slack -max] [worst_slack -min]]
}

# SLEW AT THE FINISH
# Both modes hold test_mode, and the functional mode scan_en, by case analysis, so the flow's
# timing reads no slew on their nets and no repair sees them, while the sign-off judges every
# pin's slew. On one layout repair had split a branch off the test-mode tree to two clock gates
# 120 um away, and the sign-off read 365 ps at their SE pins against 320. The threshold pass
# above, after the last repair, weakens drivers too: on another layout four logic pins came
# to 324 to 330 ps. So with the case analysis lifted, on extracted wires, the driver of each
# pin over the limit gets twice its drive (or the next size, or SLVT), up to three rounds, and
# its nets are routed again.
proc doubled_cell {master} {
  # The smallest cell of the same function and threshold with at least twice the drive, else
  # the next larger one, else the same size at SLVT
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?([a-z]*)_(ASAP7_75t_)([A-Z]+)$} $master -> function size fraction suffix stem vt]} {
    return ""
  }
  set current [expr {$size + ($fraction ne "" ? 0.5 : 0.0)}]
  set best ""
  set best_size 0
  set larger ""
  set larger_size 0
  foreach candidate [get_lib_cells */${function}x*_$stem$vt] {
    set name [get_name $candidate]
    if {![regexp "^${function}x(\[0-9\]+)(p\[0-9\]+)?\[a-z\]*_$stem$vt\$" $name -> candidate_size candidate_fraction]} continue
    set value [expr {$candidate_size + ($candidate_fraction ne "" ? 0.5 : 0.0)}]
    if {$value >= 2 * $current && ($best eq "" || $value < $best_size)} {
      set best $name
      set best_size $value
    }
    if {$value > $current && ($larger eq "" || $value < $larger_size)} {
      set larger $name
      set larger_size $value
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$larger ne ""} {
    return $larger
  }
  if {$vt ne "SL" && [llength [get_lib_cells -quiet */${function}x$size$fraction${suffix}_${stem}SL]]} {
    return ${function}x$size$fraction${suffix}_${stem}SL
  }
  return ""
}
proc slew_violators {} {
  with_output_to_variable slews {
    report_check_types -max_slew -violators
  }
  set pins [dict create]
  foreach line [split $slews \n] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
      dict set pins $pin_name $slew
    }
  }
  return $pins
}
read_extraction 6_held
unset_case_analysis [get_ports [list $test_mode_port $scan_enable_port]]
set before [layout_state]
set resized {}
# Up to three rounds, each on the same extracted wires, until no such pin is over.
for {set round 1} {$round <= 3} {incr round} {
  set doubled {}
  dict for {pin_name slew} [slew_violators] {
    # Brackets in a name would read as a pattern.
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      error "held nets: pin $pin_name not found"
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "held nets: no driver of $pin_name"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[$inst getName] in $doubled} continue
    set stronger [doubled_cell [[$inst getMaster] getName]]
    if {$stronger eq ""} {
      error "held nets: no stronger cell for [$inst getName], which drives $pin_name over the slew limit"
    }
    # The test trees' cells are held from repair, which may not remove them; a larger cell of
    # the same function is no such change.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    $inst setDoNotTouch $held
    lappend doubled [$inst getName]
  }
  lappend resized {*}$doubled
  if {![llength $doubled]} break
}
set resized [lsort -unique $resized]
# The functional constraints hold both at 0. They are set again by hand: reading the
# constraints anew would pick the port budgets' mean register again from these wires.
set_case_analysis 0 [get_ports [list $test_mode_port $scan_enable_port]]
puts "Held nets: [llength $resized] drivers given twice the drive: $resized"
if {[llength $resized]} {
  global_route -start_incremental
  detailed_placement
  set touched {}
  dict for {key value} [layout_state] {
    if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
    if {[string match pin:* $key]} {
      lappend touched $value
      if {[dict exists $before $key]} {
        lappend touched [dict get $before $key]
      }
    } elseif {[set inst [$block findInst [string range $key 5 end]]] ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  set rerouted [unroute [lsort -unique $touched]]
  global_route -end_incremental
  detailed_route -output_drc $eco_drc_file -verbose 1
  puts "Held nets: $rerouted nets routed again"
}

# FUNCTIONAL FIGURES
# The shift-mode step below leaves the session in shift mode, so the functional figures are
# taken here, on the wires of every change so far.
read_extraction 6_functional
puts "Functional mode, final changes:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 6_finish_setup.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 6_finish_hold.rpt]

# SHIFT MODE HOLD
# The routing stage buffers the scan inputs' ends under the hold margin in shift mode, but the
# recovery above resizes and reroutes after it. On one layout the sign-off then read -1.0 ps of
# hold at FF from scan_in[10], where the routing stage had left 6 ps; so the ends under the
# margin get one buffer ahead of their pin once more, and the changed nets are routed again.
set before [layout_state]
global_route -start_incremental

# SPARE MASTERS
# The spare flops stay free for the tree builder, which stops on a held flop, and a repair
# once made one of them SDFHx2; each spare gets its planned cell back here, in the same round.
source [file join [file dirname [info script]] .. common spares.tcl]
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> word]} continue
  set planned ""
  foreach {spare_word master count} $spare_cells {
    if {$spare_word eq $word} {
      set planned $master
    }
  }
  if {$planned eq ""} {
    error "spare masters: [$inst getName] has no cell in the plan"
  }
  if {[[$inst getMaster] getName] ne $planned} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $planned]
    $inst setDoNotTouch $held
    incr restored
  }
}
puts "Spare masters: $restored spares given their planned cell back"

set_mode shift
read_sdc $shift_sdc_file
# Both corners: the sign-off checks hold at each, and on one layout a scan input's first flop
# met hold at FF and missed it by 1.9 ps at SS, where its clock comes later against the port's.
set shift_pins {}
foreach corner [list $hold_corner $setup_corner] {
  with_output_to_variable shift_hold_ends {
    report_checks -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 100 \
      -endpoint_path_count 1 -format end
  }
  foreach line [split $shift_hold_ends \n] {
    if {[regexp {^(\S+/\S+) \(} $line -> pin]} {
      lappend shift_pins $pin
    }
  }
}
set shift_pins [lsort -unique $shift_pins]
foreach pin $shift_pins {
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
    -buffer_name shift_hold_eco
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
  } elseif {[set inst [$block findInst [string range $key 5 end]]] ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
set rerouted [unroute [lsort -unique $touched]]
global_route -end_incremental
if {[llength $touched]} {
  detailed_route -output_drc $eco_drc_file -verbose 1
}
puts "Shift mode: [llength $shift_pins] ends under the hold margin buffered, $rerouted nets routed again"

# Markers left after the ECO get two more rounds on their own nets.
mend_markers ECO

# PORT BUFFERS
set unbuffered {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$term getName]
  }
}
puts "ECO: [llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"

# FILL
# Decaps take the wider gaps and fillers the rest, so every row is filled.
filler_placement [concat $decap_cells $filler_cells]
check_placement

# Decaps that break a rule against the routed wires give way to plain fillers.
set drc_file [report_file 6_finish_drc.rpt]
drt::check_drc -output_file $drc_file
set block [ord::get_db_block]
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
puts "Fill: [llength $offending] decaps replaced by fillers"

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

# ABSTRACT
set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $level.lef]

# EXTRACTED TIMING
set spef_file [file join $build_dir 6_final.spef]
extract_routed $rc_rules
write_spef $spef_file
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $spef_file
}
# The session is in shift mode here, so these figures are shift mode's.
puts "Shift mode, final layout:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -corner $setup_corner -digits 1
report_clock_latency -corner $hold_corner -digits 1
report_design_area
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 6_finish_shift_hold.rpt]
