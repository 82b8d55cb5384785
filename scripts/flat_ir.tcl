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
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
# No Liberty: with a timing corner loaded, the solver reads layer resistances from it, not
# from the technology.
read_def $flat_def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# LAYER RESISTANCES
# A line each: kind (layer or via), name, and ohm per square or per cut. The solver takes them
# from the technology, not from set_layer_rc.
set tech [ord::get_db_tech]
set channel [open $layer_file]
while {[gets $channel line] >= 0} {
  lassign $line kind name resistance
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $kind ni {layer via}} {
    puts "ERROR flat_ir.tcl: cannot set the resistance of '$line'"
    exit 2
  }
  $layer setResistance $resistance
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

# SUPPLY PINS
# Block pins of the supply nets become plain wires, so that the feed points alone feed them.
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  set pin_wire [odb::dbSWire_create $supply_net ROUTED]
  foreach port [$supply_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

# FEED POINTS
# Each point becomes a box on the strap under it, as wide as the strap and the given size
# long, in one new block pin of its net, and the solver feeds the net at those pins. A -vsrc
# file would serve the solver alike, but write_pg_spice leaves it out and writes sources of
# its own. A pin off its strap is taken without a warning, so each point must lie on a wire
# of its net.
set feed_file [setting FEED_FILE]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round([setting SOURCE_SIZE] * $dbu / 2.0)}]
set boxes {}
set feed_pins {}
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend boxes "$net [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set feed_pins $net [odb::dbBPin_create [odb::dbBTerm_create $supply_net ${net}_feed]]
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
        if {$x2 - $x1 <= $y2 - $y1} {
          set source [list $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
        } else {
          set source [list [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
        }
        break
      }
    }
  }
  incr points
  if {!$found} {
    if {[incr missed] <= 5} {
      puts "feed point $line is on no $layer wire of $net"
    }
    continue
  }
  odb::dbBox_create [dict get $feed_pins $net] [$tech findLayer $layer] {*}$source
}
close $channel
if {$missed} {
  puts "ERROR flat_ir.tcl: $missed of $points feed points are on no wire of their net"
  exit 4
}
dict for {net pin} $feed_pins {
  $pin setPlacementStatus FIRM
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file [file join $out_dir $net.grid_errors.rpt]
  analyze_power_grid -net $net \
    -voltage_file [file join $out_dir $net.voltage.csv] \
    -error_file [file join $out_dir $net.errors.rpt]
  if {[info exists ::env(SPICE_DIR)] && $::env(SPICE_DIR) ne ""} {
    write_pg_spice -net $net [file join $::env(SPICE_DIR) $net.sp]
  }
}
