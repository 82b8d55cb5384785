source [file join [file dirname [info script]] .. flow common platform.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR flat_ir.tcl: $name is not set"
    exit 2
  }
  return $::env($name)
}

set flat_def [setting FLAT_DEF]
set power_file [setting POWER_FILE]
set layer_file [setting LAYER_FILE]
set out_dir [setting OUT_DIR]
set supply [setting SUPPLY]
set_thread_count [setting THREADS]

# LAYOUT AND LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [dict get $liberty_files $setup_corner] {
  read_liberty $lib
}
read_def $flat_def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# LAYER RESISTANCES
# The platform's values first, then the layer file's, a line each: kind (layer or via), name
# and resistance in kohm per um or per cut
source $wire_rc_tcl
set channel [open $layer_file]
while {[gets $channel line] >= 0} {
  lassign $line kind name resistance
  if {$kind eq "layer"} {
    set_layer_rc -layer $name -resistance $resistance
  } elseif {$kind eq "via"} {
    set_layer_rc -via $name -resistance $resistance
  }
}
close $channel

# INSTANCE POWER
# One line an instance: name and power in watts. Every instance of the layout is listed,
# physical cells with 0, so nothing falls back to a computed power.
set block [ord::get_db_block]
set channel [open $power_file]
set count 0
while {[gets $channel line] >= 0} {
  set name [lindex $line 0]
  if {[$block findInst $name] eq "NULL"} {
    puts "ERROR flat_ir.tcl: instance $name of the power file is not in the layout"
    exit 3
  }
  set_pdnsim_inst_power -inst $name -power [lindex $line 1]
  incr count
}
close $channel
puts "Instance powers set: $count of [llength [$block getInsts]]"

# FEED POINTS
# A source off its strap is taken without a warning, so each point must lie on a wire of its net.
set feed_file [setting FEED_FILE]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend boxes "$net [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set channel [open $feed_file]
set points 0
set missed 0
while {[gets $channel line] >= 0} {
  lassign $line net layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  if {[dict exists $boxes "$net $layer"]} {
    foreach box [dict get $boxes "$net $layer"] {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set found 1
        break
      }
    }
  }
  incr points
  if {!$found} {
    if {[incr missed] <= 5} {
      puts "feed point $line is on no $layer wire of $net"
    }
  }
}
close $channel
if {$missed} {
  puts "ERROR flat_ir.tcl: $missed of $points feed points are on no wire of their net"
  exit 4
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources [file join $out_dir $net.vsrc]
  if {![file exists $sources]} {
    puts "ERROR flat_ir.tcl: no source file $sources"
    exit 2
  }
  check_power_grid -net $net -dont_require_terminals -error_file [file join $out_dir $net.grid_errors.rpt]
  analyze_power_grid -net $net -vsrc $sources \
    -voltage_file [file join $out_dir $net.voltage.csv] \
    -error_file [file join $out_dir $net.errors.rpt]
}
