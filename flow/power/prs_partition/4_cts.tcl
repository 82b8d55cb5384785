source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one session.
define_corners $setup_corner $hold_corner
foreach corner [list $setup_corner $hold_corner] {
  foreach lib [dict get $liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 3_place.odb]
apply_constraints
set_wire_rc -clock -layer $clock_wire_layer

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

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

# PORT BUFFERS
# Every port that switches must meet a buffer of its own inside the block. Ports that
# placement has already buffered are left alone.
set block [ord::get_db_block]
proc unbuffered_inputs {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
if {[llength [unbuffered_inputs]]} {
  buffer_ports -buffer_cell $port_buffer
}

# Placement had already split a few input nets between two repair buffers, and buffer_ports
# leaves those alone, so they get a buffer ahead of both.
set index 0
foreach name [unbuffered_inputs] {
  if {$name in [list $scan_enable_port test_mode]} continue
  insert_buffer -buffer_cell $port_buffer -net [get_nets $name] \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}
puts "Ports: $index input ports given a buffer ahead of their repair buffers"

# Later repairs removed a few of these buffers on the routed layout, so each port's own net
# is held from here on. The buffers themselves may still be resized.
set held_ports 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "Ports: $held_ports port nets held with their buffers"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net until the register tree stands.
set clock_net [$block findNet core_clk]
set sram_clock_pins {}
set free_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_clock_pins $iterm
  } elseif {![string match ICG* [$master getName]]} {
    lappend free_registers [$inst getName]
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "Clock: [llength $sram_clock_pins] SRAM clock pins held back, [llength $free_registers] ungated registers"

# CLOCK GATES ON PORT PATHS
# A gate's clock runs ahead of its registers by the depth of the tree behind it, so an
# enable that comes from an input port, due at 0.6 ns after the mean arrival, is met only
# with a fast gate. The SLVT gate's setup at SS is 34 ps against the RVT gate's 57.
set fast_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set from_port 0
  foreach pin [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} {
      set from_port 1
    }
  }
  if {$from_port} {
    $inst swapMaster [[ord::get_db] findMaster $port_gate_master]
    incr fast_gates
  }
}
puts "Clock gates: $fast_gates with enables from ports made $port_gate_master"

# A gate whose enable comes from one input port goes beside that port's pin, so that only the
# gate's own clock branch, and not the port's wire, lies between the pin and the enable. The
# top reads the partition's setup on hdr_valid from its view: with the tree's slew aim of
# 50 ps it was -46.5 ps (rise) against -74.8 in release 1.1, and the top's flow missed
# hdr_valid into the east column by 9.1 ps; with the gates beside their ports it was -57.5 ps
# and the top's flow met it with no slack to spare.
set moved_gates 0
set core_box [$block getCoreArea]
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
  set x [expr {min(max([$pin xCenter], [$core_box xMin] + 2000), [$core_box xMax] - 4000)}]
  set y [expr {min(max([$pin yCenter], [$core_box yMin] + 2000), [$core_box yMax] - 2000)}]
  $inst setLocation $x $y
  incr moved_gates
}
detailed_placement
puts "Clock gates: $moved_gates gates moved beside the one input port that enables them"

# The enable's driver of such a gate drives the gate alone, at four times the drive, and is
# held through the repairs after. On layout F the enable of the window's input gate came from
# an AND2x2 that also fed the hdr_ready logic, 14.4 fF, in 46 ps with 84 ps of slew, which the
# partition's own budget for hdr_valid left with 29 ps to spare, so no repair sped it up, while
# the top, which reads that path in the partition's view, met hdr_valid by 0 to 2 ps at best.
# With a driver of its own the view's setup on hdr_valid came to -75.5 ps against -57.5.
set split_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set ports {}
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend ports [get_full_name $start]
    }
  }
  if {[llength [lsort -unique $ports]] != 1} continue
  set enable_pin [get_pins [$inst getName]/ENA]
  set driver_pin [get_pins -of_objects [get_nets -of_objects $enable_pin] -filter "direction == output"]
  if {[llength $driver_pin] != 1} continue
  set driver [$block findInst [get_full_name [get_cells -of_objects $driver_pin]]]
  set others {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $enable_pin] -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $enable_pin]} {
      lappend others $pin
    }
  }
  if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
  if {[llength $others]} {
    set split [insert_buffer -buffer_cell $enable_split_buffer -load_pins $others \
      -buffer_name gate_enable_split -net_name gate_enable_split]
    [$block findInst [get_full_name $split]] setDoNotTouch 1
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^([A-Z0-9]+)x([0-9]+)(p[0-9]+)?_(ASAP7_75t_)[A-Z]+$} $master -> function size fraction stem]} {
    set stronger [[ord::get_db] findMaster ${function}x4_${stem}SL]
    if {$stronger ne "NULL"} {
      $driver swapMaster $stronger
    }
  }
  $driver setDoNotTouch 1
  incr split_gates
}
detailed_placement
puts "Clock gates: $split_gates enables from ports given a driver of their own"

# CLOCK TREE
# Release 1.2 aims the tree at a lower slew than the libraries' limits, which gave fewer
# buffers and an earlier mean arrival; the router's own options for it stand in TREE_SETTINGS.
set tree_options {}
if {[info exists ::env(TREE_SETTINGS)]} {
  source $::env(TREE_SETTINGS)
  set tree_options [tree_options]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  {*}$tree_options

# Scan chains reordered along the tree
source [file join [file dirname [info script]] .. scan restitch.tcl]
restitch_scan_chains [file join $build_dir scan]

# Each SRAM is clocked from the parent net of the nearest ungated leaf, through a buffer of
# the leaf's own kind. Its clock pin loads about as much as a full leaf, so a leaf that took
# it as well would run late.
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  set best 0
  foreach name $free_registers {
    set register [$block findInst $name]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf_driver [[[$nearest findITerm CLK] getNet] getFirstOutput]
  set leaf_buffer [$leaf_driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent
  set sram_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $sram_pin \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts "Clock: [$inst getName] clocked from [$parent getName], beside [$leaf_buffer getName]"
}

# The leaf buffers of the context windows join their groups with the other drivers, and
# get room of their own, because they draw the most power per area there.
puts "Regions: [adopt_window_drivers $context_driver_passes] drivers of window cells joined their groups"
set window_leaves {}
foreach group [$block getGroups] {
  if {![string match context_* [$group getName]]} continue
  foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend window_leaves [[$driver getInst] getName]
    }
  }
}
set window_leaves [lsort -unique $window_leaves]
if {[llength $window_leaves]} {
  set_placement_padding -instances [get_cells $window_leaves] \
    -left $context_clock_padding -right $context_clock_padding
}
puts "Clock: [llength $window_leaves] leaf buffers of the context windows padded"
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_corners "Clock tree built"

# REPAIR
set buffers_before [count_masters BUF*]
# Limits repair sees the scan enable and test mode trees with their ports free, since a net
# held by case analysis shows the timer no slew. With the context windows spread over their
# regions, one enable leaf read 0.370 ns at sign-off against 0.32 (Hot spots 3, layout C).
proc test_control_tree {port} {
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
set test_controls {}
foreach port [list $scan_enable_port $test_mode_port] {
  lassign [test_control_tree $port] cells nets
  if {[llength $cells]} { unset_dont_touch [get_cells $cells] }
  unset_dont_touch [get_nets $nets]
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $route_slew_margin
foreach port [list $scan_enable_port $test_mode_port] {
  set_case_analysis 0 [get_ports $port]
  lassign [test_control_tree $port] cells nets
  if {[llength $cells]} { set_dont_touch [get_cells $cells] }
  set_dont_touch [get_nets $nets]
  puts "Test control $port: [llength $cells] buffers after limits repair"
}
repair_timing -setup -setup_margin $setup_margin
# POWER RECOVERY
# Release 1.2: slack beyond the recovery margin goes to power, by smaller cells and higher
# thresholds off the critical paths, before hold is repaired on the cells that stay.
if {$recover_setup_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
  puts "Recovery: setup slack [format %.1f [worst_slack -max]] after power recovery"
}
set buffers_setup [count_masters BUF*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set buffers_hold [count_masters BUF*]
puts "Regions: [adopt_window_drivers $context_driver_passes] drivers of window cells joined their groups"
detailed_placement
check_placement
estimate_parasitics -placement
puts "Repair: [expr {$buffers_setup - $buffers_before}] buffers net after setup and slew,\
  [expr {$buffers_hold - $buffers_setup}] for hold"

# REPORTS
report_corners "Clock tree repaired"
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 4_cts_setup.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [report_file 4_cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_cts_electrical.rpt]

# SHIFT MODE HOLD
# Hold from the scan inputs is checked in shift mode alone. Its constraints replace the
# functional ones for a last hold repair, and later stages read the functional ones again.
set_mode shift
read_sdc $shift_sdc_file
estimate_parasitics -placement
set buffers_before [count_masters BUF*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement
puts "Repair: [expr {[count_masters BUF*] - $buffers_before}] buffers for hold in shift mode"
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes $hold_corner -format end -group_path_count 3 -digits 1

save_stage 4_cts
