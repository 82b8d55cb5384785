# A functional change on the routed release layout. The target netlist's logic goes in with
# the fewest new cells, every other cell keeps its place and every unchanged net its wires.
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]
source [file join [file dirname [info script]] chains.tcl]
source $::env(ECO_TOOLS)

set eco_dir $::env(ECO_BUILD_DIR)
proc eco_report {name} {
  set folder [file join $::eco_dir reports]
  file mkdir $folder
  file join $folder $name
}

define_corners $setup_corner $hold_corner
foreach corner [list $setup_corner $hold_corner] {
  foreach lib [dict get $liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1
apply_constraints
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# CELLS THAT KEEP THEIR PLACE
# Fillers come out and go back in once the new cells are placed.
remove_fillers
set kept_status [dict create]
foreach inst [$block getInsts] {
  dict set kept_status [$inst getName] [$inst getPlacementStatus]
}
set before [layout_state]

# NETLIST CHANGE
global_route -start_incremental
set changed_nets [take_netlist $level $::env(ECO_TARGET)]
puts "ECO: $changed_nets nets with other pins"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $kept_status [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed [expr {[dict size $kept_status] - ([llength [$block getInsts]] - [llength $new_cells])}]
puts "ECO: [llength $new_cells] cells added, $removed removed"

# NEW FLOPS ON THE TREES AND CHAINS
# Each new flop takes the clock leaf and scan enable net of the nearest flop whose clock
# comes from the clock port through buffers alone, and enters that flop's chain just ahead
# of it. The chains stay within their limit.
proc ungated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [chain_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_flops {}
foreach line [split [string trim [read [open $::env(ECO_NEW_FLOPS)]]] \n] {
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    error "ECO: new flop $line is not in the layout"
  }
  lappend new_flops $inst
}

set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ($inst ni $new_flops) && [ungated_clock $inst]} {
    lappend candidates [list $inst {*}[centre $inst]]
  }
}

set chain_of [dict create]
dict for {chain names} [read_chains $::env(ECO_CHAINS)] {
  foreach name $names {
    dict set chain_of $name $chain
  }
}
set chain_lengths [dict create]
dict for {name chain} $chain_of {
  dict incr chain_lengths $chain
}

# Tree and chain nets are dont_touch, which an added pin must pass.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set stitched {}
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate inst cx cy
    set chain [dict get $chain_of [$inst getName]]
    if {[dict get $chain_lengths $chain] >= $scan_chain_limit} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no chain has room for [$flop getName]"
  }
  set chain [dict get $chain_of [$best getName]]
  dict incr chain_lengths $chain
  connect_held [$flop findITerm CLK] [[$best findITerm CLK] getNet]
  connect_held [$flop findITerm SE] [[$best findITerm SE] getNet]
  set scan_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  connect_held [$flop findITerm SI] $scan_net
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$flop getName]_QN]
    [$flop findITerm QN] connect $output
  }
  connect_held [$best findITerm SI] $output
  lappend stitched [list [$flop getName] [$best getName] $chain \
    [format %.1f [ord::dbu_to_microns $best_distance]] [[[$best findITerm CLK] getNet] getName]]
}
set file [open [eco_report eco_flops.tsv] w]
puts $file "flop\tahead_of\tchain\tdistance_um\tclock_net"
foreach row $stitched {
  puts $file [join $row \t]
}
close $file
puts "ECO: [llength $stitched] new flops on the trees and chains, chain lengths\
  [lsort -integer -unique [dict values $chain_lengths]]"

# LEGAL PLACES
# Only the new cells move: every other cell is locked while the placer legalizes them.
foreach inst [$block getInsts] {
  if {[dict exists $kept_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $kept_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $kept_status [$inst getName]]
  }
}
check_placement

# ROUTING OF THE TOUCHED NETS
set after [layout_state]
set touched {}
dict for {key value} $after {
  if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
  if {[string match pin:* $key]} {
    lappend touched $value
    if {[dict exists $before $key]} {
      lappend touched [dict get $before $key]
    }
  } else {
    set inst [$block findInst [string range $key 5 end]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
dict for {key value} $before {
  if {[string match pin:* $key] && ![dict exists $after $key]} {
    lappend touched $value
  }
}
set touched [lsort -unique $touched]
set file [open [eco_report eco_nets.txt] w]
puts $file [join $touched \n]
close $file
puts "ECO: [llength $touched] nets touched"

# The incremental global route gives new guides only to the touched nets, and the detailed
# router keeps whatever part of their old wires still serves.
global_route -end_incremental
detailed_route -output_drc [eco_report eco_route_drc.rpt] -verbose 1

# FILL
# As in the release layout: decaps in the wider gaps, fillers in the rest, and decaps that
# break a rule against the wires give way to fillers.
filler_placement [concat $decap_cells $filler_cells]
check_placement
set drc_file [eco_report eco_fill_drc.rpt]
drt::check_drc -output_file $drc_file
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
foreach inst [lsort -unique $offending] {
  odb::dbInst_destroy $inst
}
if {[llength $offending]} {
  filler_placement $filler_cells
}
puts "Fill: [llength [lsort -unique $offending]] decaps replaced by fillers"

# SUPPLIES
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SCAN CHAIN RECORD
write_chain_record [file join $build_dir scan chains.tsv] [file join $eco_dir scan]

# FINAL LAYOUT
set build_dir $eco_dir
save_stage 6_final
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
write_verilog -remove_cells $physical_only [file join $eco_dir 6_final.v]

# ABSTRACT
set abstract_dir [file join $eco_dir abstract]
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $level.lef]

# EXTRACTED TIMING
set spef_file [file join $eco_dir 6_final.spef]
extract_routed $rc_rules
write_spef $spef_file
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $spef_file
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [eco_report eco_setup.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [eco_report eco_hold.rpt]
