# CLOCK DOMAINS
# A flop belongs to the port or pin at the root of its clock, traced back through buffers,
# inverters and clock gates, and to the edge at which it captures there.

proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return [list unclocked $inverted]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list undriven:[$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$inst findITerm A] ne "NULL"} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName]/[[$driver getMTerm] getName] $inverted]
    }
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    set falling [string match SDFL* [$master getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y "$root [expr {$inverted ^ $falling ? "fall" : "rise"}]"]
  }
  return $flops
}

# CHAIN ORDER
# Each domain is cut into upright stripes of equal flop count, one for each chain. A chain runs
# south along the western half of its stripe and back north along the eastern half, so it
# starts and ends near the scan pins on the north edge.

proc order_stripe {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $flops $half end]]
  concat $west $east
}

# A domain whose flops line the south and north edges, such as the passing stages, is
# ordered along them instead: west to east along the south edge and back east to west along
# the north edge, cut into runs of equal count. Only the run that turns at the east end then
# has a long link, where vertical stripes gave every chain two.
proc order_edges {flops} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 2] < $middle} {
      lappend south $flop
    } else {
      lappend north $flop
    }
  }
  concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]
}

# A plan is either a chain count, shared among the domains by their flop counts, or a list
# of domains and their own chain counts, such as {{core_clk rise} 17 {bus_clk rise} 3}.
proc domain_shares {domains chain_plan} {
  if {[string is integer -strict $chain_plan]} {
    set total 0
    dict for {domain members} $domains {
      incr total [llength $members]
    }
    set shares {}
    set left $chain_plan
    set domain_names [lsort [dict keys $domains]]
    foreach domain $domain_names {
      set count [llength [dict get $domains $domain]]
      if {$domain eq [lindex $domain_names end]} {
        set share $left
      } else {
        set share [expr {max(1, round(double($count) * $left / $total))}]
      }
      incr left -$share
      set total [expr {$total - $count}]
      lappend shares $domain $share
    }
    return $shares
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chain_plan $domain]} {
      error "plan_chains: domain '$domain' has [llength [dict get $domains $domain]] flops and no chains in the plan"
    }
  }
  dict for {domain share} $chain_plan {
    if {![dict exists $domains $domain]} {
      error "plan_chains: the plan gives chains to domain '$domain', which has no scan flops"
    }
  }
  return $chain_plan
}

# Returns one entry a domain, in the order of the plan: the domain and its chains.
proc plan_chains {flops chain_plan chain_limit} {
  set domains [dict create]
  foreach flop $flops {
    dict lappend domains [lindex $flop 3] $flop
  }
  set planned {}
  dict for {domain share} [domain_shares $domains $chain_plan] {
    set members [dict get $domains $domain]
    set count [llength $members]
    if {$share < 1 || $count > $share * $chain_limit} {
      error "plan_chains: $count flops in domain '$domain' do not fit $share chains of $chain_limit"
    }
    set along_edges [expr {[info exists ::scan_edge_domains] && $domain in $::scan_edge_domains}]
    if {$along_edges} {
      set members [order_edges $members]
    } else {
      set members [lsort -integer -index 1 $members]
    }
    set chains {}
    for {set stripe 0} {$stripe < $share} {incr stripe} {
      set first [expr {$stripe * $count / $share}]
      set last [expr {($stripe + 1) * $count / $share - 1}]
      if {$along_edges} {
        lappend chains [lrange $members $first $last]
      } else {
        lappend chains [order_stripe [lrange $members $first $last]]
      }
    }
    lappend planned [list $domain $chains]
  }
  return $planned
}

# NETLIST EDITS

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Removes a cell whose outputs load nothing, and then the cells that fed only it, such as
# the tie cell and buffer that drive a scan output in the synthesized netlist.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && $driver ne ""} {
      remove_unloaded $driver
    }
  }
}

proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  return $net
}

# Centre of a port's first pin, moved 2 um inside the core
proc port_location {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list $x $y
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STITCHING

proc mean_x {flops} {
  set x 0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
  }
  return [expr {$x / [llength $flops]}]
}

# Chains take the scan ports from first_port on. With a chain count, all chains and their
# ports are paired west to east. With a plan by domain, each domain takes the next ports in
# the order of the plan, and its chains and those ports are paired west to east.
proc stitch_scan_chains {chain_plan chain_limit buffer_master record_folder {first_port 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set planned [plan_chains [scan_flops] $chain_plan $chain_limit]
  if {[string is integer -strict $chain_plan]} {
    set chains {}
    foreach entry $planned {
      lassign $entry domain members
      foreach chain $members {
        lappend chains [list $domain $chain]
      }
    }
    set groups [list $chains]
  } else {
    set groups [lmap entry $planned {
      lassign $entry domain members
      lmap chain $members { list $domain $chain }
    }]
  }

  file mkdir $record_folder
  set summary [open [file join $record_folder chains.tsv] w]
  set order [open [file join $record_folder flops.tsv] w]
  puts $summary "chain\tscan_in\tscan_out\tlength\tinverting\tclock"
  puts $order "chain\tposition\tinstance\tinversions"

  set next_port $first_port
  set lengths {}
  foreach chains $groups {
    set placed [lsort -integer -index 0 [lmap chain $chains { list [mean_x [lindex $chain 1]] $chain }]]
    set ports {}
    foreach chain $chains {
      set port [$block findBTerm "scan_in\[$next_port\]"]
      if {$port eq "NULL"} {
        error "stitch_scan_chains: no port scan_in\[$next_port\]"
      }
      lappend ports [list [[$port getBBox] xMin] $next_port]
      incr next_port
    }
    set ports [lsort -integer -index 0 $ports]

    foreach entry $placed port $ports {
      lassign [lindex $entry 1] domain members
      set index [lindex $port 1]
      set net [port_net "scan_in\[$index\]"]
      set position 0
      foreach flop $members {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $order "$index\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]"
        incr position
      }

      # A buffer at the port keeps the outside load off the last flop's functional output.
      # The wire from the flop to it is left to repair: a buffer beside the flop drove the
      # whole wire to the port with up to 0.43 ns of slew, out of repair's reach.
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_out_buffer_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect [free_output_port "scan_out\[$index\]"]
      lassign [port_location "scan_out\[$index\]"] x y
      place_near $buffer $x $y

      puts $summary "$index\tscan_in\[$index\]\tscan_out\[$index\]\t$position\t[expr {$position % 2}]\t$domain"
      lappend lengths $position
    }
  }
  close $summary
  close $order
  puts "Scan chains: [llength $lengths] chains on ports $first_port to [expr {$next_port - 1}],\
    lengths [lsort -integer $lengths]"
}

# SCAN ENABLE TREE
# The enable is buffered by location. Sinks are cut along the longer side of their bounding
# box, in proportion to the buffers that each part needs, until a group fits one buffer. The
# buffers are then grouped the same way, up to a single root. The caller keeps repair off
# the port net until the tree is built, and off the tree after.

proc split_by_location {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set count [llength $sinks]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  concat [split_by_location [lrange $sinks 0 [expr {$cut - 1}]] $fanout] \
    [split_by_location [lrange $sinks $cut end] $fanout]
}

# Buffers above the leaves may be of a stronger master and drive fewer loads, since each
# one's loads are spread over the area of its whole group.
proc buffer_scan_enable {port fanout buffer_master {upper_master ""} {upper_fanout 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  if {$upper_master eq ""} {
    set upper_master $buffer_master
  }
  if {$upper_fanout == 0} {
    set upper_fanout $fanout
  }
  set root_net [port_net $port]

  set sinks {}
  foreach iterm [$root_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set cells {}
  set nets [list [$root_net getName]]
  set level 0
  while {[llength $sinks] > 1} {
    set next {}
    set count 0
    foreach group [split_by_location $sinks $fanout] {
      set name ${port}_buffer_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${port}_${level}_$count]
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root_net
      place_near $buffer $x $y
      lappend next [list [$buffer findITerm A] $x $y]
      lappend cells $name
      lappend nets [$net getName]
      incr count
    }
    puts "Scan enable: level $level, $count buffers"
    set sinks $next
    incr level
    set master [$db findMaster $upper_master]
    set fanout $upper_fanout
  }
  return [list $cells $nets]
}
