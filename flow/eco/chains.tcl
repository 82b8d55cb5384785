# SCAN CHAINS OF A ROUTED LAYOUT
# Each chain is traced from its scan_out port back to its scan_in port, through the buffers
# and inverters that hold repair and the chain ends put in, and written as one line a flop
# in shift order.

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver [chain_driver $net]
    if {$driver eq ""} {
      error "trace_chain: chain $chain stops at undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "trace_chain: chain $chain passes [$inst getName] ([$master getName])"
    }
    if {$net eq "NULL"} {
      error "trace_chain: chain $chain has an open scan input"
    }
  }
  lreverse $flops
}

proc write_chains {chain_count file_name} {
  set file [open $file_name w]
  puts $file "chain\tposition\tinstance"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach name [trace_chain $chain] {
      puts $file "$chain\t$position\t$name"
      incr position
    }
  }
  close $file
}

proc read_chains {file_name} {
  set chains [dict create]
  set file [open $file_name]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
  }
  close $file
  return $chains
}
