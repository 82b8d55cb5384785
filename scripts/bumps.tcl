# BUMPS
# Bumps alternate VDD and VSS in both directions, centred on the die, with each pad this far
# inside the die edge.
set bump_pitch 50.0
set bump_pad 16.0

# M8 and M9 straps as width, spacing between the VDD and VSS strap, and pitch, in um. A
# pair is centred on each bump row (M8) and column (M9), so every bump has a strap of its
# own net under it. They carry no signals, so they are dense: with two pairs to a bump
# pitch the drop was about twice as high.
set bump_straps {1.6 1.525 6.25}

# Bump centres as {net x y}, VDD where column plus row is even
proc bump_sites {die_width die_height} {
  set columns [expr {int(($die_width - $::bump_pad) / $::bump_pitch) + 1}]
  set rows [expr {int(($die_height - $::bump_pad) / $::bump_pitch) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $::bump_pitch) / 2.0}]
  set y0 [expr {($die_height - ($rows - 1) * $::bump_pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $column * $::bump_pitch}] [expr {$y0 + $row * $::bump_pitch}]]
    }
  }
  return $sites
}

# Distance from a bump to the centre of its VDD (west, south) or VSS (east, north) strap
proc strap_shift {} {
  lassign $::bump_straps width spacing
  return [expr {($width + $spacing) / 2.0}]
}

# Feed points of a bump: its pad's footprint over the M9 straps of its own net that lie
# wholly under the pad, on each strap at every feed step along it. One point at the strap
# centre alone read about twice the drop, because M9 is thin and the whole pad feeds it.
set feed_step 2.0

proc feed_points {die_width die_height} {
  lassign $::bump_straps width spacing pitch
  set half [expr {$::bump_pad / 2.0}]
  set points {}
  foreach site [bump_sites $die_width $die_height] {
    lassign $site net x y
    set first [expr {$net eq "VDD" ? $x - [strap_shift] : $x + [strap_shift]}]
    set straps {}
    for {set k -2} {$k <= 2} {incr k} {
      set centre [expr {$first + $k * $pitch}]
      if {abs($centre - $x) + $width / 2.0 <= $half} {
        lappend straps $centre
      }
    }
    set count [expr {int($::bump_pad / $::feed_step)}]
    foreach centre $straps {
      for {set step 0} {$step < $count} {incr step} {
        set along [expr {$y - $half + ($step + 0.5) * $::feed_step}]
        lappend points [list $net M9 $centre $along]
      }
    }
  }
  return $points
}

proc power_sources_toml {die_width die_height} {
  set text "\[power.sources\]\n"
  foreach net {VDD VSS} {
    set entries {}
    foreach point [feed_points $die_width $die_height] {
      lassign $point point_net layer x y
      if {$point_net eq $net} {
        lappend entries [format {["%s", %.3f, %.3f]} $layer $x $y]
      }
    }
    append text "$net = \[\n  [join $entries ",\n  "],\n\]\n"
  }
  return $text
}

# RUN ALONE
# tclsh scripts/bumps.tcl DEF prints the feed points for the die of a floorplan DEF as
# sign-off's power sources.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  set channel [open [lindex $::argv 0]]
  set text [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
  regexp {DIEAREA \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $text -> x1 y1 x2 y2
  puts -nonewline [power_sources_toml [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
}
