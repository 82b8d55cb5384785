# SCAN FLOP SWAP
# Every flop without a reset becomes the scan flop of the same edge, drive and Vt. SE goes to
# the scan enable now, and SI stays open until the chains are stitched after placement. A flop
# with Q gets an inverter behind QN, because every scan flop of the kit has QN only.

proc scan_master_name {master_name} {
  if {![regexp {^DFF([HL])(QN?)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge output drive suffix]} {
    return ""
  }
  return [list SDF${edge}x${drive}_$suffix $output]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

proc swap_scan_flops {enable_port inverter_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "swap_scan_flops: no port $enable_port"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set inverters 0
  set kept {}
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set swap [scan_master_name [$old_master getName]]
    if {$swap eq ""} {
      if {[$old_master isSequential] && ![$old_master isBlock] && ![string match ICG* [$old_master getName]]} {
        lappend kept [$inst getName]
      }
      continue
    }
    lassign $swap new_name output
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
      error "swap_scan_flops: no master $new_name for [$inst getName]"
    }

    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm $output] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $new_master $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    connect_pin $scan CLK $clock_net
    connect_pin $scan D $data_net
    connect_pin $scan SE $enable_net
    if {$output eq "QN"} {
      connect_pin $scan QN $output_net
    } elseif {$output_net ne "NULL"} {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_q]
      connect_pin $scan QN $inverted_net
      connect_pin $inverter A $inverted_net
      connect_pin $inverter Y $output_net
      incr inverters
    }
    incr swapped
  }

  puts "Scan swap: $swapped flops, $inverters inverters behind former Q outputs"
  if {[llength $kept]} {
    puts "Scan swap: [llength $kept] sequential cells stay without scan:"
    foreach name $kept {
      puts "  $name"
    }
  }
  return $swapped
}
