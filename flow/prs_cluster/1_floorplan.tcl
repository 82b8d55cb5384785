source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]

# DESIGN
open_top_netlist
apply_top_constraints

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round($macro_grid * $dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prs_partition"} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne [lsort [dict keys $partition_places]]} {
  error "partitions in the netlist ([lsort $partitions]) differ from the planned ones"
}

set master [[$block findInst u_partition0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# West column and south row start at the strip edge, rounded up to the grid. The next column
# and rows are rounded down, so that no channel is wider than planned. The die ends at the
# east and north strips, rounded up to whole sites and rows.
set column_x [list [expr {int(ceil($strip_west * $dbu / $grid)) * $grid}]]
lappend column_x [expr {int(([lindex $column_x 0] + $width + $channel_width * $dbu) / $grid) * $grid}]
set rows [expr {[tcl::mathfunc::max {*}[lmap place [dict values $partition_places] {lindex $place 1}]] + 1}]
set row_y [list [expr {int(ceil($strip_south * $dbu / $grid)) * $grid}]]
for {set row 1} {$row < $rows} {incr row} {
  lappend row_y [expr {int(([lindex $row_y end] + $height + $channel_width * $dbu) / $grid) * $grid}]
}
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set die_x [expr {int(ceil(([lindex $column_x end] + $width + $strip_east * $dbu) / $site_step)) * $site_step}]
set die_y [expr {int(ceil(([lindex $row_y end] + $height + $strip_north * $dbu) / $row_step)) * $row_step}]
set die_width [expr {$die_x / double($dbu)}]
set die_height [expr {$die_y / double($dbu)}]
puts [format "Die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# The rows stop one row short of the south and north edges. Rails on the die edge stick out
# half their width, and the router counts their cut-back slivers and vias as violations.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $tracks_tcl

# PARTITIONS
foreach {name place} $partition_places {
  lassign $place column row
  set x [expr {[lindex $column_x $column] / double($dbu)}]
  set y [expr {[lindex $row_y $row] / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# Rows beside a partition that are too short for the tap spacing can be left without a tap.
# Give every such row one in its middle.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set inside 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ([$box dx] / 2 / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "Taps added to short rows: $added"

# PINS
set tech [ord::get_db_tech]

proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Tracks of a layer across an edge, and the stretches of an edge that its straps cover
proc edge_tracks {layer} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc strap_keepout {layer} {
  if {![dict exists $::straps $layer]} {
    return {}
  }
  lassign [strap_set $layer] width spacing pitch offset
  set die [$::block getDieArea]
  set length [expr {[$die dx] / double($::dbu)}]
  if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set length [expr {[$die dy] / double($::dbu)}]
  }
  set clear [expr {$width / 2.0 + 0.1}]
  set stretches {}
  for {set start $offset} {$start < $length} {set start [expr {$start + $pitch}]} {
    foreach centre [list $start [expr {$start + $width + $spacing}]] {
      lappend stretches [expr {round(($centre - $clear) * $::dbu)}] [expr {round(($centre + $clear) * $::dbu)}]
    }
  }
  return $stretches
}

set tracks {}
set keepouts {}
foreach layer [lsort -unique [list $window_west_layer $window_east_layer $vector_layer $pass_layer $north_layer]] {
  dict set tracks $layer [edge_tracks $layer]
  dict set keepouts $layer [strap_keepout $layer]
}

# Nearest free track to a wanted position, keeping the layer's pin step from pins already
# placed on that edge
set claimed {}
proc claim_track {layer edge want} {
  set tracks [dict get $::tracks $layer]
  set step [dict get $::pin_step $layer]
  set keepout [dict get $::keepouts $layer]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set count [llength $tracks]
  set start [expr {max(0, min($count - 1, round(($want - $first) / double($pitch))))}]
  for {set distance 0} {$distance < $count} {incr distance} {
    foreach index [list [expr {$start - $distance}] [expr {$start + $distance}]] {
      if {$index < 1 || $index >= $count - 1} {
        continue
      }
      set free 1
      for {set near [expr {$index - $step + 1}]} {$near < $index + $step} {incr near} {
        if {[dict exists $::claimed $layer $edge $near]} {
          set free 0
          break
        }
      }
      set position [lindex $tracks $index]
      foreach {low high} $keepout {
        if {$position > $low && $position < $high} {
          set free 0
          break
        }
      }
      if {$free} {
        dict set ::claimed $layer $edge $index 1
        return $position
      }
    }
  }
  error "no free $layer track on the $edge edge near $want"
}

# Pins lie inside the die, one pin length deep
set pin_length 0.24
proc put_pin {port layer edge position} {
  set width [expr {[[$::block getDieArea] xMax] / double($::dbu)}]
  set height [expr {[[$::block getDieArea] yMax] / double($::dbu)}]
  set position [expr {$position / double($::dbu)}]
  set depth [expr {$::pin_length / 2.0}]
  switch $edge {
    west {set location [list $depth $position]}
    east {set location [list [expr {$width - $depth}] $position]}
    south {set location [list $position $depth]}
    north {set location [list $position [expr {$height - $depth}]]}
  }
  set thickness [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
  set size [list $::pin_length $thickness]
  if {$edge in {south north}} {
    set size [list $thickness $::pin_length]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Header windows: each pin faces the partition pin that it feeds
foreach {name place} $partition_places {
  regexp {(\d+)$} $name -> port_index
  set layer [expr {[lindex $place 0] == 0 ? $window_west_layer : $window_east_layer}]
  set prefix "hdr${port_index}_"
  foreach port [ports_like "${prefix}*"] {
    set pin_name "hdr_[string range $port [string length $prefix] end]"
    put_pin $port $layer west [claim_track $layer west [iterm_centre $name $pin_name y]]
  }
}

# Header vector: spread over the east edge beside the partition rows, not the channels,
# so that the vector wires that come to each pin cross a partition row on M6. A partition
# wire carries bit j of both beats, so vec_data[j] and the same bit of the second beat
# stand side by side.
set beat_bits 0
foreach mterm [$master getMTerms] {
  if {[string match "vec_data*" [$mterm getName]]} {
    incr beat_bits
  }
}
set vector_bits [llength [ports_like vec_data*]]
set vector_ports {}
for {set bit 0} {$bit < $beat_bits} {incr bit} {
  for {set port_bit $bit} {$port_bit < $vector_bits} {incr port_bit $beat_bits} {
    lappend vector_ports "vec_data\[$port_bit\]"
  }
}
lappend vector_ports {*}[ports_like vec_status*] {*}[ports_like vec_port*] {*}[ports_like vec_valid]
set count [llength $vector_ports]
set rows [llength $row_y]
for {set index 0} {$index < $count} {incr index} {
  set along [expr {($index + 0.5) * $rows * $height / $count}]
  set row [expr {int($along / $height)}]
  set want [expr {[lindex $row_y $row] + $along - $row * $height}]
  put_pin [lindex $vector_ports $index] $vector_layer east [claim_track $vector_layer east $want]
}

# vec_ready enables the clock gates of the output and skid registers, which stand in the
# middle of the east strip and are clocked about 300 ps ahead of their registers. At the
# north end of the edge its path to them missed by 27 ps.
put_pin vec_ready $vector_layer east [claim_track $vector_layer east [expr {$die_y / 2}]]

# Passing bus: bit i leaves the north edge straight above where it enters on the south edge
set pass_bits [llength [ports_like pass_in*]]
for {set bit 0} {$bit < $pass_bits} {incr bit} {
  set want [expr {($bit + 0.5) * $die_x / $pass_bits}]
  set x [claim_track $pass_layer north $want]
  put_pin "pass_out\[$bit\]" $pass_layer north $x
  put_pin "pass_in\[$bit\]" $pass_layer south $x
}

# Clocks, resets and test control at the middle of the north edge, configuration beside them
set middle [expr {$die_x / 2}]
set control_ports [concat {core_clk bus_clk core_rst_n bus_rst_n scan_en test_mode} \
  [ports_like cfg_in_*] [ports_like cfg_out_*]]
foreach port $control_ports {
  put_pin $port $north_layer north [claim_track $north_layer north $middle]
}

# Scan chains of a partition sit over its own column, the top's chains at the middle
set partition_chains 0
foreach mterm [$master getMTerms] {
  if {[string match "scan_in*" [$mterm getName]]} {
    incr partition_chains
  }
}
foreach {name place} $partition_places {
  regexp {(\d+)$} $name -> port_index
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set bit [expr {$port_index * $partition_chains + $chain}]
    foreach kind {scan_in scan_out} {
      set want [iterm_centre $name "$kind\[$chain\]" x]
      put_pin "$kind\[$bit\]" $north_layer north [claim_track $north_layer north $want]
    }
  }
}
set first_top_chain [expr {[llength $partition_places] / 2 * $partition_chains}]
set chain_count [llength [ports_like scan_in*]]
for {set bit $first_top_chain} {$bit < $chain_count} {incr bit} {
  foreach kind {scan_in scan_out} {
    put_pin "$kind\[$bit\]" $north_layer north [claim_track $north_layer north $middle]
  }
}

# Every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}

# SCAN FLOPS
# The two stages of each reset synchronizer have asynchronous set and clear, so they have no
# scan twin and stay out of the chains.
swap_scan_flops $scan_enable_port $inverter_master

# REPORT
report_design_area
save_stage 1_floorplan
