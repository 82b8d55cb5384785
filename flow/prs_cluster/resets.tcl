# RESET NETWORK
# The synchronized reset of a domain leaves the second stage through the test bypass gate and
# then passes only buffers and inverters before it reaches its gates. Returns the bypass gate,
# the buffers (those ahead of the bypass gate too) and the inverters of that network.
proc reset_network {sync} {
  set block [ord::get_db_block]
  set second [$block findInst $sync.u_second]
  if {$second eq "NULL"} {
    error "reset_network: no $sync.u_second"
  }
  set buffers {}
  set bypass {}
  set queue [list $second]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach load [net_loads [output_net_of $inst]] {
      set cell [$load getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend buffers $cell
        lappend queue $cell
      } else {
        lappend bypass $cell
      }
    }
  }
  set bypass [lsort -unique $bypass]
  if {[llength $bypass] != 1} {
    error "reset_network: $sync.u_second reaches [llength $bypass] cells, not one bypass gate"
  }

  set inverters {}
  set queue $bypass
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach load [net_loads [output_net_of $inst]] {
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $cell
        lappend queue $cell
      } elseif {[string match INV* $master]} {
        lappend inverters $cell
        lappend queue $cell
      }
    }
  }
  return [list [lindex $bypass 0] [lsort -unique $buffers] [lsort -unique $inverters]]
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "output_net_of: [$inst getName] has no output"
}

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The gates ahead of the bypass gate, back to the reset port and the synchronizer, with the
# buffers between them. A port buffer stays, because the port needs its own. Returns the gates
# and the buffers.
proc reset_front {sync bypass} {
  set block [ord::get_db_block]
  set gates {}
  set buffers {}
  set stages [list [$block findInst $sync.u_first] [$block findInst $sync.u_second]]
  set queue [list $bypass]
  foreach stage $stages {
    foreach iterm [$stage getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend queue $stage
        break
      }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {$cell in $stages} {
        continue
      }
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master]} {
        if {![llength [[[$cell findITerm A] getNet] getBTerms]]} {
          lappend buffers $cell
          lappend queue $cell
        }
      } elseif {[llength [net_loads $net]] <= 3} {
        lappend gates $cell
        lappend queue $cell
      }
    }
  }
  return [list [lsort -unique $gates] [lsort -unique $buffers]]
}

# RESET TREE
# The loads of a net are cut by location into groups of at most fanout, each group gets a
# buffer at its centre, and the buffers are grouped the same way up to the driver. Leaves
# drive the gates, trunk buffers the long wires between the groups.
proc buffer_by_location {net fanout leaf_master trunk_master prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sinks [lmap iterm [net_loads $net] { pin_centre $iterm }]
  set cells {}
  set level 0
  while {[llength $sinks] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_master : $trunk_master}]]
    set next {}
    set count 0
    foreach group [split_by_location $sinks $fanout] {
      set name ${prefix}_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${prefix}_net_${level}_$count]
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $group_net
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      lappend cells $name
      incr count
    }
    set sinks $next
    incr level
  }
  return $cells
}

# Takes out the buffers that placement and repair strung along a reset network, and builds a
# tree by location on every net of it that still has more loads than the fanout.
proc rebuild_reset_network {sync fanout leaf_master trunk_master} {
  lassign [reset_network $sync] bypass buffers inverters
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers { $inst getName }]
  }
  lassign [reset_network $sync] bypass buffers inverters
  set cells {}
  set index 0
  foreach driver [concat [list $bypass] $inverters] {
    set net [output_net_of $driver]
    if {[llength [net_loads $net]] > $fanout} {
      lappend cells {*}[buffer_by_location $net $fanout $leaf_master $trunk_master ${sync}_tree_$index]
    }
    incr index
  }
  puts "Reset network of $sync: [llength $inverters] inverters, [llength $cells] tree buffers"
  return $cells
}

# PORT GATES
# Gates of a reset network that drive a port or a partition pin, each with the buffers behind
# it up to that pin and the pin's centre. The buffer that drives a port is the port's own and
# counts as its pin.
proc port_gates {sync} {
  set block [ord::get_db_block]
  lassign [reset_network $sync] bypass buffers inverters
  set network [concat [list $bypass] $buffers $inverters]
  set gates {}
  foreach driver $network {
    foreach load [net_loads [output_net_of $driver]] {
      set gate [$load getInst]
      set master [$gate getMaster]
      if {$gate in $network || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      set between {}
      set target {}
      set net [output_net_of $gate]
      while {[llength $target] == 0} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
          break
        }
        set cell [[lindex $loads 0] getInst]
        if {[[$cell getMaster] isBlock]} {
          set target [lrange [pin_centre [lindex $loads 0]] 1 2]
        } elseif {![string match BUF* [[$cell getMaster] getName]]} {
          break
        } elseif {[llength [[output_net_of $cell] getBTerms]]} {
          set target [lrange [pin_centre [$cell findITerm A]] 1 2]
        } else {
          lappend between $cell
          set net [output_net_of $cell]
        }
      }
      if {[llength $target]} {
        dict set gates [$gate getName] [list $between {*}$target]
      }
    }
  }
  return $gates
}
