source [file join [file dirname [info script]] .. flow common platform.tcl]
source flow/prs_partition/settings.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/prs_partition/3_place.def"}]
set scan_record [file join [file dirname $def_file] scan chains.tsv]

# TARGETS
# Utilization counts cells, taps and SRAMs over the core, without fill: 48% once the tree
# and repairs are in, which is about 45% at placement.
if {[string match *6_final* $def_file]} {
  set utilization_range {46.0 50.0}
} else {
  set utilization_range {43.0 47.0}
}
set aspect_range {1.8 2.2}
set channel_range {19.5 20.5}
set gap_range {7.6 8.6}
# Tracks of the north crossing, counted on the gap north of the action column
set action_north_tracks {M4 145 M2 194}
set datapath_width_min 100.0
set allowed_layers {M2 M3 M4 M5}
set chain_length_max 400

set failures 0
proc check {condition message} {
  if {$condition} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc within {value range} {
  lassign $range low high
  expr {$value >= $low && $value <= $high}
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# The window cells are found by timing queries, which need the cells' liberty.
foreach lib [dict get $liberty_files $setup_corner] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
check [within $utilization $utilization_range] \
  [format "utilization %.1f%% of the core (cells, taps, SRAMs), allowed %s" $utilization $utilization_range]
set aspect [expr {$core_width / $core_height}]
check [within $aspect $aspect_range] [format "core %.2f x %.2f um, aspect %.2f, allowed %s" $core_width $core_height $aspect $aspect_range]

# SRAMS
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set transitions [instances_of $transition_master]
set actions [instances_of $action_master]
check [expr {[llength $transitions] == 2 && [llength $actions] == 2}] \
  "two $transition_master and two $action_master instances"
if {[llength $transitions] == 2 && [llength $actions] == 2} {
  lassign $transitions transition_0 transition_1
  lassign $actions action_0 action_1
  foreach name {transition_0 transition_1 action_0 action_1} {
    set sram_box($name) [[set $name] getBBox]
    set orient($name) [[set $name] getOrient]
  }
  check [expr {$orient(transition_1) eq "R0" && [$sram_box(transition_1) xMax] == [$core xMax]}] \
    "T1 ([$transition_1 getName]) unmirrored against the east edge"
  check [expr {$orient(transition_0) eq "MY"}] "T0 ([$transition_0 getName]) mirrored, pins facing east"
  set channel [um [expr {[$sram_box(transition_1) xMin] - [$sram_box(transition_0) xMax]}]]
  check [within $channel $channel_range] [format "engine channel %.2f um, allowed %s" $channel $channel_range]
  set south_gap [um [expr {[$sram_box(transition_0) yMin] - [$core yMin]}]]
  set north_gap [um [expr {[$core yMax] - [$sram_box(transition_0) yMax]}]]
  check [expr {[within $south_gap $gap_range] && [within $north_gap $gap_range]}] \
    [format "gaps beside T0 %.2f um south and %.2f um north, allowed %s" $south_gap $north_gap $gap_range]
  check [expr {$orient(action_0) eq "R0" && $orient(action_1) eq "R0"}] "action SRAMs unmirrored, pins facing west"
  check [expr {[$sram_box(action_0) xMax] == [$sram_box(transition_0) xMin] && [$sram_box(action_1) xMax] == [$sram_box(transition_0) xMin]}] \
    "action SRAMs back to back with T0"
  set action_spacing [um [expr {max([$sram_box(action_0) yMin] - [$sram_box(action_1) yMax], [$sram_box(action_1) yMin] - [$sram_box(action_0) yMax])}]]
  check [expr {abs($action_spacing - $action_gap) < 0.05}] \
    [format "action SRAMs stacked %.3f um apart, planned %.3f um" $action_spacing $action_gap]
  set column_south [expr {min([$sram_box(action_0) yMin], [$sram_box(action_1) yMin])}]
  set column_north [expr {max([$sram_box(action_0) yMax], [$sram_box(action_1) yMax])}]
  set action_south_gap [um [expr {$column_south - [$core yMin]}]]
  check [within $action_south_gap $gap_range] \
    [format "gap south of the action column %.3f um, allowed %s" $action_south_gap $gap_range]
  set action_north_gap [expr {[$core yMax] - $column_north}]
  set tracks_found {}
  set tracks_wanted {}
  set tracks_enough 1
  dict for {layer wanted} $action_north_tracks {
    set tracks [expr {max(0, $action_north_gap) / [[[[ord::get_db] getTech] findLayer $layer] getPitchY]}]
    lappend tracks_found "$tracks $layer"
    lappend tracks_wanted "$wanted $layer"
    if {$tracks < $wanted} {
      set tracks_enough 0
    }
  }
  check $tracks_enough [format "gap north of the action column %.3f um, %s tracks, at least %s" \
    [um $action_north_gap] [join $tracks_found " and "] [join $tracks_wanted " and "]]
  set column_west [expr {min([$sram_box(action_0) xMin], [$sram_box(action_1) xMin])}]
  set datapath [um [expr {$column_west - [$core xMin]}]]
  check [expr {$datapath >= $datapath_width_min}] [format "datapath %.1f um wide, at least %.1f" $datapath $datapath_width_min]
}

# KEEP-OUTS
# No standard cell within the halo of an SRAM, and a blockage along each SRAM's pin edge.
lassign $macro_halo halo_x halo_y
set halo_x [expr {[ord::microns_to_dbu $halo_x] - 1}]
set halo_y [expr {[ord::microns_to_dbu $halo_y] - 1}]
set srams [concat $transitions $actions]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
        [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {![llength $intruders]}] "no cell inside an SRAM halo [lrange $intruders 0 4]"
foreach sram $srams {
  set box [$sram getBBox]
  set pins_east [expr {[$sram getOrient] eq "MY"}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set edge [expr {$pins_east ? [$area xMin] - [$box xMax] : [$box xMin] - [$area xMax]}]
    if {$edge >= 0 && $edge <= $halo_x + 1 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  check $found "room for hold buffers along the pin edge of [$sram getName]"
}

# CONTEXT WINDOW REGIONS
# Each window's registers and the multiplexers right ahead of them are selected as the
# placement selects them, and each must stand in its own fence. A fence's edges may differ
# from the plan by one row.
set region_tolerance $row_height
set region_height [expr {$context_region_area / $context_region_width}]
set core_south [um [$core yMin]]

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  return $pins
}

proc cell_names {cells} {
  lsort -unique [lmap cell $cells { get_full_name $cell }]
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

proc inside {inst box} {
  set cell [$inst getBBox]
  expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}
}

proc overlaps {inst box} {
  set cell [$inst getBBox]
  expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
        [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}
}

set window_cells {}
set window_inputs {}
set window_cones {}
foreach context {0 1} {
  set registers [get_cells -quiet -filter "is_sequential == true" u_window_buffer.g_context\[$context\].*]
  lappend window_cells [cell_names $registers]
  if {![llength $registers]} {
    lappend window_inputs {}
    lappend window_cones {}
    continue
  }
  lappend window_inputs [cell_names [get_fanin -to [data_pins $registers] -levels 1 -only_cells]]
  lappend window_cones [cell_names [get_fanin -to [data_pins $registers] -levels 2 -only_cells]]
}
set shared_cells {}
foreach name [lindex $window_cones 0] {
  set master [[$block findInst $name] getMaster]
  if {$name in [lindex $window_cones 1] && [$master getType] eq "CORE" && ![$master isSequential]} {
    lappend shared_cells $name
  }
}
# Members are kept by their names in the database, which escape the brackets.
set window_members {}
foreach context {0 1} {
  set members [lindex $window_cells $context]
  foreach name [lindex $window_inputs $context] {
    if {$name ni $shared_cells && $name ni $members} {
      lappend members $name
    }
  }
  lappend window_members [lmap name $members { [$block findInst $name] getName }]
}

foreach context {0 1} centre $context_region_centres {
  set name context_$context
  set other [expr {1 - $context}]
  set members [lindex $window_members $context]
  set registers [llength [lindex $window_cells $context]]
  check [expr {$registers > 0}] [format "%s: %d sequential window cells and %d multiplexers ahead of them" \
    $name $registers [expr {[llength $members] - $registers}]]

  set region [$block findRegion $name]
  set group [$block findGroup $name]
  if {$region eq "NULL" || $group eq "NULL" || [$group getRegion] ne $region} {
    check 0 "$name: no fence with a group of that name on it"
    continue
  }
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    check 0 "$name: fence of [llength $boxes] boxes, planned one"
    continue
  }
  set box [lindex $boxes 0]
  check [expr {[$region getRegionType] eq "EXCLUSIVE"}] "$name: exclusive fence, found [$region getRegionType]"

  # Place and size
  set west [um [$box xMin]]
  set south [um [$box yMin]]
  set width [um [$box dx]]
  set height [um [$box dy]]
  set planned_south [expr {$core_south + $centre * $core_height - $region_height / 2}]
  check [expr {abs($width - $context_region_width) <= $region_tolerance && abs($height - $region_height) <= $region_tolerance}] \
    [format "%s: %.2f x %.2f um, %.0f um2, planned %.2f x %.2f um, %.0f um2, within %.2f um" $name \
      $width $height [expr {$width * $height}] $context_region_width $region_height $context_region_area $region_tolerance]
  check [expr {abs($west - $context_region_west) <= $region_tolerance && abs($south - $planned_south) <= $region_tolerance}] \
    [format "%s: from (%.3f, %.3f) um, planned (%.3f, %.3f) um, centred at %.2f of the core height" $name \
      $west $south $context_region_west $planned_south [expr {($south + $height / 2 - $core_south) / $core_height}]]

  # Members and joined drivers
  set strays {}
  set ungrouped {}
  foreach member $members {
    set inst [$block findInst $member]
    if {[$inst getGroup] ne $group} {
      lappend ungrouped $member
    }
    if {![inside $inst $box]} {
      lappend strays $member
    }
  }
  check [expr {![llength $ungrouped]}] \
    "$name: [expr {[llength $members] - [llength $ungrouped]}] of [llength $members] window cells in the group [join [lrange $ungrouped 0 4]]"
  check [expr {![llength $strays]}] \
    "$name: [expr {[llength $members] - [llength $strays]}] of [llength $members] window cells inside the fence [join [lrange $strays 0 4]]"
  set drivers 0
  set group_strays {}
  foreach inst [$group getInsts] {
    if {[$inst getName] ni $members} {
      incr drivers
      if {![inside $inst $box]} {
        lappend group_strays [$inst getName]
      }
    }
  }
  check [expr {($drivers > 0 || $context_driver_passes == 0) && ![llength $group_strays]}] \
    "$name: $drivers joined drivers, [expr {$drivers - [llength $group_strays]}] inside the fence [join [lrange $group_strays 0 4]]"

  # Exclusivity
  set other_group [$block findGroup context_$other]
  set intruders {}
  foreach member [lindex $window_members $other] {
    if {[overlaps [$block findInst $member] $box]} {
      lappend intruders $member
    }
  }
  if {$other_group ne "NULL"} {
    foreach inst [$other_group getInsts] {
      if {[overlaps $inst $box]} {
        lappend intruders [$inst getName]
      }
    }
  }
  set intruders [lsort -unique $intruders]
  check [expr {![llength $intruders]}] "$name: no cell of context_$other inside, [llength $intruders] found [join [lrange $intruders 0 4]]"
  set foreign {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne $group && [$inst getName] ni $intruders && [logic_cell $inst] && [overlaps $inst $box]} {
      lappend foreign [$inst getName]
    }
  }
  check [expr {![llength $foreign]}] "$name: no cell from outside the group inside, taps and fill aside, [llength $foreign] found [join [lrange $foreign 0 4]]"
}

# PINS
proc pin_boxes {term} {
  set boxes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set misplaced {}
set pin_count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  if {[string match hdr_* $name]} {
    set want {west M4}
  } elseif {[string match vec_* $name]} {
    set want {south M5}
  } else {
    set want {north M5}
  }
  set boxes [pin_boxes $term]
  if {![llength $boxes]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $boxes {
    lassign $pin layer x0 y0 x1 y1
    set side [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
    if {[list $side $layer] ne $want} {
      lappend misplaced "$name $side $layer"
    } elseif {$side eq "south" && [info exists column_west] && $x1 > $column_west} {
      lappend misplaced "$name beyond the datapath"
    }
  }
}
check [expr {![llength $misplaced]}] "$pin_count signal pins on their edges and layers [lrange $misplaced 0 4]"

# ROUTING LAYERS
proc layer_range {range} {
  lassign [split $range -] low high
  set names [lmap layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
  }]
  lrange $names [lsearch $names $low] [lsearch $names $high]
}
check [expr {[layer_range $signal_layers] eq $allowed_layers}] "signal layers $signal_layers in the settings"
set clock_list [layer_range $clock_layers]
set clock_ok [llength $clock_list]
foreach layer $clock_list {
  if {$layer ni $allowed_layers} {
    set clock_ok 0
  }
}
check $clock_ok "clock layers $clock_layers in the settings"
set high_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni [concat M1 $allowed_layers]} {
        lappend high_shapes [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni [concat M1 $allowed_layers]} {
        lappend high_shapes [$net getName]
      }
    }
  }
}
check [expr {![llength $high_shapes]}] "no wire above M5 [lrange [lsort -unique $high_shapes] 0 4]"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "[[lindex [$net getBTerms] 0] getName] $inverted"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set inverted [expr {$inverted ^ [string match *INV* $master]}]
      set net [[$cell findITerm A] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName] $inverted"
    }
  }
  return "unclocked $inverted"
}

# From a net, through buffers and inverters, to the scan inputs and scan outputs it reaches.
proc scan_sinks {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach term [$net getBTerms] {
      if {[string match {scan_out\[*} [$term getName]]} {
        lappend found [list port [$term getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {![llength $plain_flops]}] "every flop is a scan flop [lrange $plain_flops 0 4]"

set recorded {}
if {[file exists $scan_record]} {
  set record [open $scan_record]
  gets $record
  while {[gets $record line] >= 0} {
    lassign [split $line \t] chain scan_in scan_out length inverting
    dict set recorded $chain [list $length $inverting]
  }
  close $record
}
check [expr {$scan_chain_limit <= $chain_length_max}] "chain limit $scan_chain_limit in the settings, at most $chain_length_max"
check [expr {[dict size $recorded] == $scan_chain_count}] "scan record $scan_record lists $scan_chain_count chains"

set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set inverted 0
  set domains {}
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open"
      break
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan sinks on [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind target polarity
    set inverted [expr {$inverted ^ $polarity}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "ends at $target"
      }
      break
    }
    incr length
    if {$length > [llength $scan_flops]} {
      set problem "loop"
      break
    }
    dict set domains [clock_domain $target] 1
    set net [[$target findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  if {$problem eq ""} {
    incr stitched $length
  }
  check [expr {$problem eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] $problem"
  check [expr {$length >= 1 && $length <= $chain_length_max}] "chain $chain holds $length flops, at most $chain_length_max"
  check [expr {[dict size $domains] == 1}] "chain $chain in one clock domain: [dict keys $domains]"
  check [expr {[dict exists $recorded $chain] && [dict get $recorded $chain] eq [list $length $inverted]}] \
    "chain $chain recorded as [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {nothing}}], traced $length flops, inverting $inverted"
}
check [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops stitched"

set enable [$block findBTerm $scan_enable_port]
set enabled 0
set buffers 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
  set pending [list [$enable getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enabled
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
check [expr {$enabled == [llength $scan_flops]}] "$scan_enable_port reaches $enabled of [llength $scan_flops] scan enables through $buffers buffers"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
