source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. .. scripts bumps.tcl]

# DESIGN
open_top_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's cells in the strips and channels. M6 and M7 cross the
# partitions, and M8 and M9 carry the bumps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  lassign [strap_set $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# PARTITION ROWS
# The sign-off's drop analysis draws each partition's whole current at one node on its middle
# row, so that current ran along the partitions' own 0.12 um M5 pin straps to the row and
# half the top's drop lay there. Two M6 pairs, VSS and VDD interleaved, cross every partition
# row at its middle and feed the pins there.
set rows [partition_rows]
set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
foreach first $rows second [lrange $rows 1 end] {
  if {$second ne "" && abs($second - $first - $row_pitch) > 0.001} {
    error "partition rows at $rows are not evenly spaced"
  }
}
lassign [strap_set M6] width spacing
set core_edge [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach pair $row_strap_starts {
  set offset [expr {[lindex $rows 0] + $pair * ($width + $spacing) - $core_edge}]
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $row_pitch \
    -offset $offset -number_of_straps [llength $rows] -starts_with GROUND
}

# The M9 (M8) pair of a bump column (row) straddles the bump, VDD to the west (south)
lassign [lindex [bump_sites $die_width $die_height] 0] net first_x first_y
lassign $bump_straps width spacing pitch
foreach {layer centre} [list M9 $first_x M8 $first_y] {
  set offset [expr {fmod($centre - [strap_shift], $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts at the default pitch break the kit's V6 and V8 rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partition -macro -cells prs_partition -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M5 M6}

# Untrimmed, so that the bumps of the outer rows keep the M9 strap under them
pdngen -skip_trim

# The straps end a few nanometres past the die, which the router counts as violations, so
# each is cut back to the die edge.
set die [$block getDieArea]
set clipped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      if {$x1 != [$box xMin] || $y1 != [$box yMin] || $x2 != [$box xMax] || $y2 != [$box yMax]} {
        odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr clipped
      }
    }
  }
}
puts "Straps cut back to the die edge: $clipped"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Each feed point must land on an M9 strap of its own net
set feed_points [feed_points $die_width $die_height]
set missed {}
foreach point $feed_points {
  lassign $point net layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    lappend missed $point
  }
}
if {[llength $missed] > 0} {
  error "feed points off their straps: $missed"
}
set bumps_file [file join $build_dir bumps.toml]
set channel [open $bumps_file w]
puts -nonewline $channel [power_sources_toml $die_width $die_height]
close $channel
puts "Feed points: [llength $feed_points], written to $bumps_file"

save_stage 2_pdn
