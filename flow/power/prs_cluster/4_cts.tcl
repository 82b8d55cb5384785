source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] resets.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]

# PARTITION LATENCY
# The tree builder takes a partition's insertion delay from its view, which gives the latest
# register. Flat timing counts port budgets from the mean of all registers, so the tree is
# built with copies of the views whose clock tree paths are shortened to the mean that the
# partition reports. Only the tree builder reads them. The report gives the mean behind each
# buffer that may drive the partition's pin, and the copies take the middle of those.
proc partition_latency {corner {driver ""}} {
  set file [file join [file dirname $::partition_lef] prs_partition_latency_$corner.tsv]
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] < 2 || [lindex [split [lindex $lines 0] "\t"] 4] ne "mean_ps"} {
    error "unreadable partition latency report $file"
  }
  set means [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] file_corner cell registers earliest mean latest
    if {$file_corner ne $corner || ![string is double -strict $mean]} {
      error "$file: unreadable line for corner $corner: $line"
    }
    dict set means $cell $mean
  }
  if {$driver eq ""} {
    # The tree builder's copies take the middle of the means behind the tree's own buffers.
    set values [lsort -real [lmap cell $::clock_buffers {
      if {![dict exists $means $cell]} { error "$file gives no mean behind $cell" }
      dict get $means $cell
    }]]
    return [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
  }
  if {![dict exists $means $driver]} {
    error "$file gives no mean behind $driver"
  }
  dict get $means $driver
}

# The shift is the view's latest path at its smallest input slew less the mean.
proc shortened_view {corner mean} {
  set channel [open [dict get $::partition_libs $corner]]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> latest]} {
    error "no max clock tree path in the $corner view"
  }
  set shift [expr {$latest - $mean}]
  puts [format "Partition view at %s: clock tree paths %.1f ps shorter, from %.1f to the mean %.1f" \
    $corner $shift $latest $mean]
  set result ""
  set shortened 0
  while {[regexp -indices {timing_type : (min|max)_clock_tree_path;} $text match]} {
    set head [string range $text 0 [lindex $match 1]]
    set text [string range $text [expr {[lindex $match 1] + 1}] end]
    foreach kind {cell_rise cell_fall} {
      set pattern [string map [list KIND $kind] {KIND\([^)]*\)\s*\{\s*values\("([^"]*)"\)}]
      if {![regexp -indices $pattern $text -> values]} {
        error "no $kind table after a clock tree path in the $corner view"
      }
      set numbers [split [string range $text {*}$values] ,]
      set numbers [join [lmap value $numbers { format %.2f [expr {$value - $shift}] }] ,]
      set text [string replace $text {*}$values $numbers]
    }
    append result $head
    incr shortened
  }
  append result $text
  if {$shortened != 2} {
    error "expected a min and a max clock tree path in the $corner view, found $shortened"
  }
  set copy [file join $::build_dir cts_views prs_partition_[string tolower $corner].lib]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $result
  close $channel
  return $copy
}

# Release 1.2: the tree builder balances the partitions' pins against the top's latest
# registers, not their mean, and the delay cells below can only make a pin later. With release
# 1.2's partition the pins came out up to 40 ps late against the top's mean and no delay cell
# could help, so the copies take a mean longer by partition_tree_lead, the tree reaches the
# pins that much earlier, and the delay cells bring them back to the target.
if {![info exists partition_tree_lead]} {
  set partition_tree_lead 0.0
}
foreach corner [list $setup_corner $hold_corner] {
  dict set partition_libs $corner [shortened_view $corner \
    [expr {[partition_latency $corner] + $partition_tree_lead}]]
}

# DESIGN
open_top_corners 3_place
apply_top_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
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

proc count_cells {} {
  llength [[ord::get_db_block] getInsts]
}

proc net_length {net} {
  set box [$net getTermBBox]
  expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# BUS REPEATERS
# The repeaters of the long buses keep the places that placement gave them, as their wires
# do, so that no repair or legalization draws them off their rows. A wire over a whole
# partition has no room for a buffer on its way, and behind the placement's repeater it
# reached 770 ps of slew at the merge registers, so a repeater with a long wire ahead of it
# takes a stronger cell. A wire that both climbs a row and crosses a partition is still too
# long for one driver, so repair may buffer it in the channels and strips beside its way.
set repeaters {}
set strong 0
set free_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(window|vector|pass)_repeater} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set length [net_length $net]
    if {$length > $long_wire} {
      $inst swapMaster [[ord::get_db] findMaster $long_wire_repeater]
      incr strong
    }
    if {$length > $free_wire} {
      lappend free_nets [$net getName]
    }
    lappend repeaters $inst
  }
}
detailed_placement
foreach inst $repeaters {
  $inst setPlacementStatus FIRM
}
set repeaters [lmap inst $repeaters { $inst getName }]
set_dont_touch [get_cells $repeaters]
if {[llength $free_nets]} {
  unset_dont_touch [get_nets $free_nets]
}
puts "Bus repeaters: [llength $repeaters], $strong of them on long wires take $long_wire_repeater,\
  [llength $free_nets] wires open to repair"

# CLOCK GATE ENABLES
# A clock gate runs ahead of its registers by the depth of the tree behind it, which is about
# 300 ps for the output and skid registers along the whole east strip, however few registers
# each gate drives. A gate whose enable comes from one input port, such as the slice gates
# behind vec_ready, is moved beside that port's pin. The tree builder places it among its
# registers again, but with this step vec_ready met in every run, and without it missed by
# up to 42 ps. The gates between an input port and a
# clock gate's enable go next to the clock gate, so that only the port's own wire lies on
# that short path.
set port_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set ports {}
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend ports [get_full_name $start]
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} continue
  set pin [[$block findBTerm [lindex $ports 0]] getBBox]
  set die_box [$block getDieArea]
  set x [expr {min(max([$pin xCenter], [$die_box xMin] + 2 * $dbu), [$die_box xMax] - 4 * $dbu)}]
  set y [expr {min(max([$pin yCenter], [$die_box yMin] + 2 * $dbu), [$die_box yMax] - 2 * $dbu)}]
  $inst setLocation $x $y
  incr port_gates
}
detailed_placement
puts "Clock gate enables: $port_gates gates moved beside the one input port that enables them"
set port_cells [dict create]
foreach cell [get_fanout -from [all_inputs -no_clocks] -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell [get_fanin -to [get_pins [$inst getName]/ENA] -only_cells] {
    set cell [$block findInst [get_full_name $cell]]
    if {$cell eq "NULL" || ![dict exists $port_cells [$cell getName]] || [[$cell getMaster] isBlock]} {
      continue
    }
    if {[[$cell getMaster] findMTerm CLK] ne "NULL" || [$cell getPlacementStatus] eq "FIRM"} {
      continue
    }
    set port_buffer 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set port_buffer 1
      }
    }
    if {!$port_buffer} {
      $cell setLocation $x $y
      incr moved
    }
  }
}
detailed_placement
puts "Clock gate enables: $moved gates moved beside their clock gates"

# CLOCK TREES
# Both clocks get their trees in one call. The partitions' clock pins are balanced by the
# insertion delay in their views, which clock_tree_latency reports below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the mean register arrival, which exists only now. The constraints pick
# the register nearest the mean as they are read, from the parasitics at hand, and a load
# that they set is timed right only once the parasitics are estimated again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement
report_corners "Clock tree built"
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

# PARTITION CLOCK PINS
# The tree clocks the top's own registers about 20 ps after the mean that it aims the
# partitions at. Each partition's pin gets delay buffers until its registers' mean arrival,
# from the partition's report for the cell that drives the pin, lies within the tolerance of
# its target after the top's own mean.
# Flat timing counts the middle of the early and the late arrival. With both corners loaded
# the early one is the fast corner's, so the slow corner's late arrival is taken back to
# the middle through the constraints' late derate, which covers the whole clock path.
proc mid_arrival {pin} {
  expr {[get_property $pin arrival_max_rise] / $::late_derate}
}
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [get_name [get_property $pin clocks]] ne "core_clk"} continue
    set sum [expr {$sum + [mid_arrival $pin]}]
    incr count
  }
  expr {$sum / $count}
}
set top_mean [top_register_mean]
proc pin_driver {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm core_clk]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  error "no cell drives the clock pin of $name"
}
proc mean_offset {name} {
  set partition_mean [partition_latency $::setup_corner [pin_driver $name]]
  expr {[mid_arrival [get_pins $name/core_clk]] + $partition_mean - $::top_mean}
}

# Each step tries every delay cell of the list before the pin and keeps the one that brings
# the partition nearest its target, or none where none brings it closer. One cell alone gave
# steps of about 15 ps, which left the partitions 8.6 to 13.4 ps after the top's mean when
# aimed at 10 (Top routing 4, run 8).
proc try_delay_cell {name buffer master} {
  set inst [$::block findInst [get_full_name $buffer]]
  $inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  expr {abs([mean_offset $name] - $::partition_mean_target)}
}
proc remove_delay_cell {name buffer} {
  set inst [$::block findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set iterm [[$::block findInst $name] findITerm core_clk]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}
foreach name [dict keys $partition_places] {
  set added {}
  while {[llength $added] < $partition_delay_limit
         && [mean_offset $name] < $partition_mean_target - $partition_mean_tolerance} {
    set before [expr {abs([mean_offset $name] - $partition_mean_target)}]
    set iterm [[$block findInst $name] findITerm core_clk]
    set box [$iterm getBBox]
    set buffer [insert_buffer -buffer_cell [lindex $clock_delay_buffers 0] \
      -load_pins [get_pins $name/core_clk] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set best ""
    set best_error $before
    foreach master $clock_delay_buffers {
      set error [try_delay_cell $name $buffer $master]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    if {$best eq ""} {
      remove_delay_cell $name $buffer
      break
    }
    try_delay_cell $name $buffer $best
    lappend added $best
  }
  puts [format "Clock: %s registers %+.1f ps from the top's mean of %.1f, delay cells: %s" $name \
    [mean_offset $name] $top_mean [expr {[llength $added] ? [join $added {, }] : "none"}]]
}
detailed_placement
estimate_parasitics -placement

# RESET DISTRIBUTION
# Placement strings the synchronized resets along chains of buffers, which miss the port
# budgets by hundreds of picoseconds. The bypass gate and every inverter of the network go
# next to the second stage, and every net of the network gets a tree by location. An
# inverter left where placement put it, among the merge registers, sent the reset of the
# window ports east and back across the die.
set reset_cells {}
foreach sync $reset_synchronizers {
  lassign [reset_network $sync] bypass buffers inverters
  lassign [reset_front $sync $bypass] front_gates front_buffers
  if {[llength $front_buffers]} {
    remove_buffers {*}[lmap inst $front_buffers { $inst getName }]
  }
  lassign [[$block findInst $sync.u_second] getLocation] x y
  foreach inst [concat $front_gates [list $bypass] $inverters] {
    $inst setLocation $x $y
  }

  # Placement pulls the gates at the ports and partition pins towards the synchronizer, which
  # puts a long wire behind each of them on the port's own path. Each goes to its pin, and
  # the reset tree reaches it there.
  set moved 0
  dict for {name entry} [port_gates $sync] {
    lassign $entry between x y
    if {[llength $between]} {
      remove_buffers {*}[lmap inst $between { $inst getName }]
    }
    [$block findInst $name] setLocation $x $y
    incr moved
  }
  puts "Reset gates of $sync moved to their pins: $moved"
  lappend reset_cells {*}[rebuild_reset_network $sync $reset_fanout $reset_leaf_buffer $reset_trunk_buffer]
}
detailed_placement
estimate_parasitics -placement
report_corners "Reset trees built"

# SCAN ENABLE TREE
# Placement left the enable tree untouchable, and its trunk buffers drive wires across the
# die. Repair may size and buffer it here, and it is held again afterwards.
proc scan_enable_tree {port} {
  set cells {}
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  list $cells $nets
}
lassign [scan_enable_tree $scan_enable_port] scan_cells scan_nets
unset_dont_touch [get_cells $scan_cells]
unset_dont_touch [get_nets $scan_nets]

# The root of the tree stood in the middle of the die, behind a port wire of 200 um.
set pin [[$block findBTerm $scan_enable_port] getBBox]
foreach load [net_loads [[$block findBTerm $scan_enable_port] getNet]] {
  [$load getInst] setLocation [$pin xMin] [expr {[$pin yMin] - 2 * round($row_height * [$block getDbUnitsPerMicron])}]
}
detailed_placement

# REPAIR
set cells_before [count_cells]
# With the scan enable held at 0, the timer gives its tree the slews of a constant net (184
# ps where the free net reads 399), so the limits are repaired with it free.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

# Repair keeps the port buffers as they are. Those on paths that still miss take the
# strongest buffer, and setup is repaired once more.
set resized {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![get_property $pin is_port]} {
      continue
    }
    set net [[$block findBTerm [get_full_name $pin]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ni $resized} {
        $inst swapMaster [[ord::get_db] findMaster $late_port_buffer]
        lappend resized [$inst getName]
      }
    }
  }
}
puts "Port buffers on late paths: [llength $resized] take $late_port_buffer"
if {[llength $resized]} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}
set cells_setup [count_cells]

# Hold repair also sees the shift paths, with the scan enable free, so that the chains get
# their hold cells here.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable_port]
set cells_hold [count_cells]
detailed_placement
check_placement
lassign [scan_enable_tree $scan_enable_port] scan_cells scan_nets
set_dont_touch [get_cells $scan_cells]
set_dont_touch [get_nets $scan_nets]
puts "Scan enable: [llength $scan_cells] buffers"
estimate_parasitics -placement
puts "Repair: [expr {$cells_setup - $cells_before}] cells for setup and limits,\
  [expr {$cells_hold - $cells_setup}] for hold"

# REPORTS
report_corners "Clock tree repaired"
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 4_cts_setup.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 4_cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_cts_electrical.rpt]

# SHIFT MODE HOLD
# The scan inputs and the reset ports have their hold and removal checks in shift mode alone,
# against a budget of zero from the mean register clock. The shift constraints replace the
# functional ones for a last hold repair, and later stages read the functional ones again.
set_mode shift
estimate_parasitics -placement
read_sdc [file join constraints $level.shift.sdc]
estimate_parasitics -placement
set cells_before [count_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement
puts "Repair: [expr {[count_cells] - $cells_before}] cells for hold in shift mode"

# Hold repair leaves the removal checks at the synchronizers, where a reset port arrives with
# no delay against a clock of about 700 ps at the slow corner. Buffers ahead of their
# asynchronous pins give it time. The functional mode bounds that path to a whole period.
foreach sync $reset_synchronizers {
  set pins [dict create]
  foreach stage {u_first u_second} {
    foreach iterm [[$block findInst $sync.$stage] getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ni {CLK D}} {
        dict lappend pins [[$iterm getNet] getName] $sync.$stage/$name
      }
    }
  }
  dict for {net names} $pins {
    for {set count 0} {$count < $removal_buffers} {incr count} {
      insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $names] -buffer_name ${sync}_removal \
        -net_name ${sync}_removal_net
    }
  }
}
detailed_placement
estimate_parasitics -placement
report_checks -path_delay min -from [get_ports {core_rst_n bus_rst_n}] -format end -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes $hold_corner -format end -group_path_count 3 -digits 1

save_stage 4_cts
