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

# The chain record that the stitch stage writes (scan/chains.tsv and scan/flops.tsv), traced
# again from the layout. Each chain keeps the clock domain of the release record, and an
# inverter on a link counts as one more inversion.
proc write_chain_record {release_record folder} {
  set clocks [dict create]
  set file [open $release_record]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain scan_in scan_out length inverting clock
    dict set clocks $chain $clock
  }
  close $file

  set block [ord::get_db_block]
  file mkdir $folder
  set summary [open [file join $folder chains.tsv] w]
  set order [open [file join $folder flops.tsv] w]
  puts $summary "chain\tscan_in\tscan_out\tlength\tinverting\tclock"
  puts $order "chain\tposition\tinstance\tinversions"
  foreach chain [lsort -integer [dict keys $clocks]] {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
      set driver [chain_driver $net]
      if {$driver eq ""} {
        error "write_chain_record: chain $chain stops at undriven net [$net getName]"
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        lappend elements [list flop [$inst getName]]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        if {[string match INV* [$master getName]]} {
          lappend elements [list inverter {}]
        }
        set net [[$inst findITerm A] getNet]
      } else {
        error "write_chain_record: chain $chain passes [$inst getName] ([$master getName])"
      }
    }
    set inversions 0
    set position 0
    foreach element [lreverse $elements] {
      lassign $element kind name
      if {$kind eq "flop"} {
        puts $order "$chain\t$position\t[string map {\\ {}} $name]\t[expr {$inversions % 2}]"
        incr position
      }
      incr inversions
    }
    puts $summary "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$position\t[expr {$inversions % 2}]\t[dict get $clocks $chain]"
  }
  close $summary
  close $order
}
