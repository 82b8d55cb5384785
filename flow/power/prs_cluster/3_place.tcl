source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# DESIGN
open_top_stage 2_pdn
apply_top_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# STRIPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($partition_halo * $dbu)}]
set west_edge [$die xMax]
set east_edge 0
set south_edge [$die yMax]
set north_edge 0
foreach name [dict keys $partition_places] {
  set box [[$block findInst $name] getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
}
set low [expr {$south_edge - $halo}]
set high [expr {$north_edge + $halo}]
set strip_boxes [dict create \
  west [list 0 $low [expr {$west_edge - $halo}] $high] \
  east [list [expr {$east_edge + $halo}] $low [$die xMax] $high] \
  south [list 0 0 [$die xMax] $low] \
  north [list 0 $high [$die xMax] [$die yMax]]]

# REGIONS
# The merge stays in the east strip, so that vectors cross the partition rows on M6 and not
# along the channels. The passing stages sit at their edges, the configuration unit in the
# north strip. A region holds a unit's registers and the gates ahead of them. The placer
# keeps every other cell out of a region, so port buffers and bus repeaters are fixed before
# it runs, and the regions are dropped after it, to leave the strips open to repair
# buffers and the clock tree. Regions must not overlap, so each strip is one region.
set grouped {}
proc fence {strip cells} {
  set region [odb::dbRegion_create $::block $strip]
  odb::dbBox_create $region {*}[dict get $::strip_boxes $strip]
  set group [odb::dbGroup_create $region $strip]
  set count 0
  foreach inst $cells {
    if {![dict exists $::grouped $inst]} {
      $group addInst $inst
      dict set ::grouped $inst 1
      incr count
    }
  }
  if {$count == 0} {
    error "the $strip strip region has no cells"
  }
  puts "Region $strip: $count cells"
}

proc insts_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      lappend found [$::block findInst $name]
    }
  }
  return [lsort -unique $found]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc registers_matching {pattern} {
  set found {}
  foreach name [dict keys $::registers] {
    if {[regexp $pattern $name]} {
      lappend found [$::block findInst $name]
    }
  }
  return $found
}

# Gates in the fan-in of some pins or ports, back to the registers and partitions
proc logic_before {sinks} {
  set found {}
  foreach inst [insts_of [get_fanin -to $sinks -only_cells]] {
    if {![dict exists $::registers [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
proc data_pins {insts} {
  return [get_pins -of_objects [get_cells [lmap inst $insts {$inst getName}]] -filter "direction == input"]
}

# Passing stage registers of each bit, found from the ports
set pass_stages {}
foreach port [get_ports pass_in*] {
  set bit [regsub {^pass_in} [get_full_name $port] {}]
  set south [insts_of [get_fanout -from $port -endpoints_only -only_cells]]
  set north [insts_of [get_fanin -to [get_ports "pass_out$bit"] -startpoints_only -only_cells]]
  if {[llength $south] != 1 || [llength $north] != 1} {
    error "pass_in$bit and pass_out$bit do not have one register each"
  }
  lappend pass_stages $bit $south $north
}
set pass_south [lmap {bit south north} $pass_stages {set south}]
set pass_north [lmap {bit south north} $pass_stages {set north}]
set merge_registers [registers_matching $merge_pattern]
set config_registers [registers_matching $config_pattern]

fence east [concat $merge_registers \
  [logic_before [concat [data_pins $merge_registers] [get_ports vec_*]]]]
fence south [concat $pass_south [logic_before [data_pins $pass_south]]]
fence north [concat $config_registers $pass_north [logic_before [concat \
  [data_pins $config_registers] [data_pins $pass_north] [get_ports {pass_out* cfg_out_* cfg_in_ready}]]]]

# SEED PLACEMENT
global_placement -density $place_density

# Each passing stage register stands under its own pin, in the rows along the die edge, in
# turn over a few of them. The rows next to the partitions stay free for the vector
# repeaters.
set row_step [expr {round($row_height * $dbu)}]
set index 0
foreach {bit south north} $pass_stages {
  set rows [expr {1 + $index % $pass_stage_rows}]
  incr index
  foreach inst [list $south $north] port [list "pass_in$bit" "pass_out$bit"] {
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
    set y [expr {$inst eq $south ? $rows * $row_step : [$die yMax] - ($rows + 1) * $row_step}]
    $inst setLocation $x $y
  }
}

# A cell added inside a strip's region joins its group, or the legalizer pushes it out.
proc join_region {inst x y} {
  foreach group [$::block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      $group addInst $inst
      return
    }
  }
}

# PORT BUFFERS
# The buffers of the top's own scan outputs are left out, because stitching replaces them.
estimate_parasitics -placement
buffer_ports
set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain] && $chain >= $scan_first_port} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend port_buffers $inst
  if {!([regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] && $chain >= $scan_first_port)} {
    lappend port_nets [$net getName]
  }
  set pin [$bterm getBBox]
  join_region $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

# BUS REPEATERS
# The long buses get their repeaters by rule, so that their wires take the planned ways:
# windows of the east column and vectors of the west column repeat in the vertical channel,
# the passing bus in both horizontal channels, and every vector at its pin. The wires
# between them are kept from later repairs, which would otherwise put buffers over the
# partitions, and the legalizer would pull those into the channels.
set repeater_cell BUFx4f_ASAP7_75t_R
set column_boxes [lsort -integer -index 0 [lmap name [dict keys $partition_places] {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box xMax]
}]]
set channel_x [expr {([lindex $column_boxes 0 1] + [lindex $column_boxes end 0]) / 2.0 / $dbu}]
set row_boxes [lsort -unique -integer -index 0 [lmap name [dict keys $partition_places] {
  set box [[$block findInst $name] getBBox]
  list [$box yMin] [$box yMax]
}]]
set channel_y {}
for {set row 1} {$row < [llength $row_boxes]} {incr row} {
  lappend channel_y [expr {([lindex $row_boxes [expr {$row - 1}] 1] + [lindex $row_boxes $row 0]) / 2.0 / $dbu}]
}

set repeaters {}
set vector_repeaters {}
set vector_groups [dict create]
set held_nets {}
# The buffer goes right after the driver, and the nets into and out of it are returned
proc repeat_net {net_name x y kind} {
  set inst [insert_buffer -buffer_cell $::repeater_cell -net [get_nets $net_name] \
    -location [list $x $y] -buffer_name ${kind}_repeater -net_name ${kind}_wire]
  set inst [$::block findInst [get_full_name $inst]]
  lappend ::repeaters $inst
  return [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
}
proc repeat_pin {pin_name x y kind} {
  set inst [insert_buffer -buffer_cell $::repeater_cell -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name ${kind}_repeater -net_name ${kind}_wire]
  set inst [$::block findInst [get_full_name $inst]]
  lappend ::repeaters $inst
  return [[[$inst findITerm A] getNet] getName]
}
proc pin_net {pin_name} {
  return [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
}

foreach {name place} $partition_places {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set column [lindex $place 0]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {$column == 1 && [string match hdr_data* $pin]} {
      lappend inputs $pin [iterm_centre $name $pin y]
    }
    if {[regexp {^vec_(data|status|beat)} $pin]} {
      lappend outputs $pin
    }
  }
  foreach {pin y} $inputs {
    lappend held_nets [repeat_pin $name/$pin $channel_x [expr {$y / double($dbu)}] window]
    lappend held_nets [pin_net $name/$pin]
  }
  # A vector bit repeats at its pin, just south of the partition, since the partition's
  # own driver is weak. In the west column it repeats again in the vertical channel, at
  # the height of the registers that it feeds, which the seed placement lines up with the
  # output pins of that bit. In the east column repair buffers the rest of the way. The
  # south row's wires to the channel run in the south strip, where the router took M2 and
  # M3 with a hundred vias and a long one read 0.46 ns of slew, so those repeat halfway too.
  # They stand in a few rows, in turn, because one row under the pins has room for about
  # half of them.
  set pin_y [expr {([$box yMin] / double($dbu)) - $partition_halo - $row_height}]
  set index 0
  foreach pin $outputs {
    set x [expr {[iterm_centre $name $pin x] / double($dbu)}]
    set y [expr {$pin_y - ($index % $vector_repeater_rows) * $row_height}]
    incr index
    lassign [repeat_net [pin_net $name/$pin] $x $y vector] feed wire
    lappend held_nets $feed
    if {$column == 0} {
      set heights [lmap cell [get_fanout -from [get_pins $name/$pin] -endpoints_only -only_cells] {
        lindex [[$block findInst [get_full_name $cell]] getLocation] 1
      }]
      if {[lindex $place 1] == 0 && $channel_x - $x > $strip_leg} {
        lassign [repeat_net $wire [expr {($x + $channel_x) / 2}] $y vector] feed wire
        lappend held_nets $feed
      }
      set y [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights]) / $dbu}]
      lassign [repeat_net $wire $channel_x $y vector] feed wire
      lappend vector_repeaters [lindex $repeaters end]
      dict lappend vector_groups $name [lindex $repeaters end]
      lappend held_nets $feed
      if {[llength [get_pins -of_objects [get_nets $wire]]] <= 3} {
        lappend held_nets $wire
      }
    }
  }
}

# A passing wire over the east strip crosses no partition, so its repeaters may stand anywhere
# on its way. At the channels' heights they stood among the merge's cells, 23 in one 20 um
# bin at 2.19 times the flat mean power density (Top routing 4, run 8), so those bits spread
# their repeaters over pass_strip_spread um about each channel, in the order of their pins.
set strip_x0 [expr {[$die xMax] / double($dbu) - $strip_east}]
set strip_bits {}
foreach {bit south north} $pass_stages {
  set pin [[$block findBTerm "pass_in$bit"] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  if {$x > $strip_x0} {
    lappend strip_bits [list $bit $x]
  }
}
set strip_order [dict create]
set strip_count [llength $strip_bits]
set index 0
foreach entry [lsort -real -index 1 $strip_bits] {
  dict set strip_order [lindex $entry 0] $index
  incr index
}
foreach {bit south north} $pass_stages {
  set pin [[$block findBTerm "pass_in$bit"] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  foreach iterm [$south getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [[$iterm getNet] getName]
    }
  }
  set offset 0.0
  if {[dict exists $strip_order $bit]} {
    set offset [expr {$pass_strip_spread * (([dict get $strip_order $bit] + 0.5) / $strip_count - 0.5)}]
  }
  foreach y $channel_y {
    lassign [repeat_net $net $x [expr {$y + $offset}] pass] feed net
    lappend held_nets $feed
  }
  lappend held_nets $net
}
foreach inst $repeaters {
  join_region $inst {*}[$inst getLocation]
}
puts "Bus repeaters: [llength $repeaters], held nets: [llength [lsort -unique $held_nets]]"

# RESET SYNCHRONIZERS
set reset_syncs {}
set middle_y [expr {([lindex $row_boxes 0 0] + [lindex $row_boxes end 1]) / 2}]
foreach {sync place} $reset_sync_places {
  set insts [registers_matching "^$sync\[./\]"]
  if {[llength $insts] == 0} {
    error "no registers of reset synchronizer $sync"
  }
  if {[lindex $place 0] eq "channel"} {
    set x [expr {round($channel_x * $dbu)}]
    set y [expr {[llength $place] > 1 ? round([lindex $place 1] * $dbu) : $middle_y}]
  } else {
    set pin [[$block findBTerm $place] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {($high + [$die yMax]) / 2}]
  }
  foreach inst $insts {
    $inst setLocation $x $y
  }
  lappend reset_syncs {*}$insts
}

detailed_placement

# Passing stages, reset synchronizers, port buffers and bus repeaters stay where they are
set held [concat $pass_south $pass_north $reset_syncs $repeaters $port_buffers]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_nets [lsort -unique $held_nets]]

# The wire from each port to its buffer is held too, but for the top's own scan inputs, which
# stitching buffers again. Repair at the route stage had hung a gate of the configuration
# unit straight on cfg_out_ready, which sign-off refuses.
set_dont_touch [get_nets $port_nets]

# GLOBAL PLACEMENT
# The scan enable gets its tree once the flops are placed. Until then its net is kept from
# repair, which would otherwise buffer it to thousands of flops with no regard for where
# they go.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density

# The merge has moved, so each vector repeater in the channel goes between the height of its
# driver and that of its loads, which splits the climb over both partitions. A partition's
# repeaters spread over the middle of that climb in the order of its pins (from a quarter to
# three quarters of it, vector_climb_spread): all at its middle, they and the repair buffers
# behind them drew 2.54 times the flat mean power density in one 20 um bin of the channel
# (Top routing 4, run 8). Each wire's length stays the same.
set climb_share [dict create]
dict for {name insts} $vector_groups {
  set count [llength $insts]
  set index 0
  foreach inst $insts {
    dict set climb_share [$inst getName] \
      [expr {0.5 + $vector_climb_spread * (($index + 0.5) / $count - 0.5)}]
    incr index
  }
}
foreach inst $vector_repeaters {
  set heights {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend heights [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  set load_y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_y [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  $inst setPlacementStatus PLACED
  set share [dict get $climb_share [$inst getName]]
  $inst setLocation [lindex [$inst getLocation] 0] [expr {round($driver_y + ($load_y - $driver_y) * $share)}]
}

# REGIONS DROPPED
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# SPARE CELLS
# Groups go on the final global placement, clear of the partitions and of the die edges, and
# join the chains and the enable tree below.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu - $spare_halo}] [expr {double([$box yMin]) / $dbu - $spare_halo}] \
      [expr {double([$box xMax]) / $dbu + $spare_halo}] [expr {double([$box yMax]) / $dbu + $spare_halo}]]
  }
}
set spares [add_spare_groups $spare_pitch $spare_radius $keepouts [$block findNet core_clk] \
  [$block findNet $scan_enable_port]]

# SCAN CHAINS
# The chains are stitched on the final global placement, after the regions are gone, so that
# the scan buffers stand beside their flops. A passing stage's output is a held bus wire, and
# the next scan input joins it, so the hold is lifted while the chains are stitched.
set held_nets [get_nets [lsort -unique $held_nets]]
unset_dont_touch $held_nets
stitch_scan_chains $scan_chain_plan $scan_chain_limit $buffer_master [file join $build_dir scan] \
  $scan_first_port

# A scan input or scan output buffer on a held bus wire would hang a stub on it the length
# of the link, out of repair's reach. Each such load gets a buffer beside the driving flop,
# and the link behind that buffer is left to repair.
set link_buffers 0
foreach net $held_nets {
  set net [$block findNet [get_full_name $net]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI" && ![string match scan_out_buffer_* [[$iterm getInst] getName]]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_link_buffer_$link_buffers]
    set link [odb::dbNet_create $block scan_link_$link_buffers]
    $iterm disconnect
    $iterm connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr link_buffers
  }
}
puts "Scan links off held bus wires: $link_buffers buffered"
set_dont_touch $held_nets

set scan_inputs {}
for {set port $scan_first_port} {$port < $scan_first_port + [tcl::mathop::+ {*}[dict values $scan_chain_plan]]} {incr port} {
  set pin [[$block findBTerm "scan_in\[$port\]"] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin yMin] / double($dbu) - $row_height}]
  set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [get_ports "scan_in\[$port\]"]] \
    -location [list $x $y] -buffer_name scan_in_buffer_$port -net_name scan_in_wire_$port]
  lappend scan_inputs [get_full_name $buffer]
}
unset_dont_touch [get_nets $scan_enable_port]
lassign [buffer_scan_enable $scan_enable_port $scan_enable_fanout $scan_enable_buffer] scan_cells scan_nets
set_dont_touch [get_cells [concat $scan_cells $scan_inputs scan_out_buffer_*]]
set_dont_touch [get_nets $scan_nets]

# REPAIR
# Slews on the long buses read up to 0.57 ns once extracted, where the estimates here met
# the limit, so repair keeps a margin from the start.
hold_spares $spares
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# DETAILED PLACEMENT
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area

proc strip_use {strip} {
  lassign [dict get $::strip_boxes $strip] x1 y1 x2 y2
  set row_area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy}]
    }
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cells
    }
  }
  puts [format "Strip %-5s %6d cells %9.1f um2 of %9.1f um2 rows, %5.1f%%" $strip $cells \
    [expr {$cell_area / $::dbu / $::dbu}] [expr {$row_area / $::dbu / $::dbu}] [expr {100.0 * $cell_area / $row_area}]]
}
foreach strip {west east south north} {
  strip_use $strip
}

# Worst paths of each group
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -slack_max 0 -format end
report_checks -path_delay max -fields {slew cap} -digits 1

# Partition vector pins to the assembly registers
report_checks -path_delay max -through [get_pins u_partition*/vec_*] -fields {slew cap} -digits 1
# Window ports into the partitions
report_checks -path_delay max -from [get_ports hdr*] -fields {slew cap} -digits 1
# Core registers, the merge among them
report_checks -path_delay max -from [all_registers -clock core_clk -clock_pins] \
  -to [all_registers -clock core_clk -data_pins] -fields {slew cap} -digits 1
# Merge to the vector ports
report_checks -path_delay max -to [get_ports vec_*] -fields {slew cap} -digits 1
# Passing bus
report_checks -path_delay max -from [get_ports pass_in*] -fields {slew cap} -digits 1
report_checks -path_delay max -from [all_registers -clock bus_clk -clock_pins] \
  -to [all_registers -clock bus_clk -data_pins] -fields {slew cap} -digits 1
report_checks -path_delay max -to [get_ports pass_out*] -fields {slew cap} -digits 1

save_stage 3_place
