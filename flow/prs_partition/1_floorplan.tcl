source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]

open_netlist
apply_constraints

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMS
proc srams_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "expected two instances of $master, found [llength $found]: $found"
  }
  lsort -dictionary $found
}

lassign [srams_of $transition_master] transition_0 transition_1
lassign [srams_of $action_master] action_0 action_1
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $transition_master] getWidth]]
set action_height [ord::dbu_to_microns [[[ord::get_db] findMaster $action_master] getHeight]]

set core_east [expr {$core_margin + $core_width}]
set sram_south [expr {$core_margin + $sram_gap_south}]
set transition_1_x [expr {$core_east - $sram_width}]
set transition_0_x [expr {$transition_1_x - $engine_channel - $sram_width}]
set action_x [expr {$transition_0_x - $sram_width}]

place_macro -macro_name $transition_1 -location [list $transition_1_x $sram_south] -orientation R0
place_macro -macro_name $transition_0 -location [list $transition_0_x $sram_south] -orientation MY
place_macro -macro_name $action_1 -location [list $action_x $sram_south] -orientation R0
place_macro -macro_name $action_0 -location [list $action_x [expr {$sram_south + $action_height + $action_gap}]] -orientation R0

foreach name [list $transition_0 $transition_1 $action_0 $action_1] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %-40s %-3s at %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ROWS AND TAPS
# A row piece under 14 um wide gets no tap, so such pieces are dropped.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# HOLD BUFFER ROOM
# A soft blockage along each SRAM's pin edge keeps global placement out, so that the hold
# buffers of its inputs find room there later. Legalization and repair may use it.
proc pin_edge_strip {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {[ord::dbu_to_microns [$box xMax]] + $::halo_x}]
    set east [expr {$west + $::hold_buffer_strip}]
  } else {
    set east [expr {[ord::dbu_to_microns [$box xMin]] - $::halo_x}]
    set west [expr {$east - $::hold_buffer_strip}]
  }
  create_blockage -region [list $west $south $east $north] -soft
}
foreach name [list $transition_0 $transition_1 $action_0 $action_1] {
  pin_edge_strip $name
}

# PINS
proc group_ports {patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[\*\]$} $pattern -> bus]} {
      set bits {}
      foreach term [$block getBTerms] {
        set name [$term getName]
        if {[regexp {\[([0-9]+)\]$} $name -> bit] && $name eq "$bus\[$bit\]"} {
          lappend bits $bit
        }
      }
      if {![llength $bits]} {
        error "no ports match $pattern"
      }
      foreach bit [lsort -integer $bits] {
        lappend ports "$bus\[$bit\]"
      }
    } elseif {[$block findBTerm $pattern] eq "NULL"} {
      error "no port $pattern"
    } else {
      lappend ports $pattern
    }
  }
  return $ports
}

proc place_pin_group {ports edge layer span} {
  set die_north [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  lassign $span first last
  set count [llength $ports]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set along $first
  foreach port $ports {
    switch $edge {
      left { set location [list 0 $along] }
      bottom { set location [list $along 0] }
      top { set location [list $along $die_north] }
      default { error "no pins planned on the $edge edge" }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

set placed_ports {}
foreach {group edge layer span patterns} $pin_groups {
  set ports [group_ports $patterns]
  place_pin_group $ports $edge $layer $span
  lappend placed_ports {*}$ports
  puts "Pins: $group, [llength $ports] on the $edge edge ($layer)"
}
set unplaced [lmap term [[ord::get_db_block] getBTerms] {
  if {[$term getName] in $placed_ports} continue
  $term getName
}]
if {[llength $unplaced]} {
  error "ports without a pin group: $unplaced"
}

# SCAN FLOPS
swap_scan_flops $scan_enable_port $inverter_master

# UTILIZATION
# Cells, taps and SRAMs over the core, before placement repair.
set used 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Floorplan: core %.2f x %.2f um, %.0f um2 of cells, taps and SRAMs, %.1f%% of the core" \
  $core_width $core_height $used [expr {100.0 * $used / ($core_width * $core_height)}]]

save_stage 1_floorplan
