# SCAN LINKS
# Whether a net reaches a pin through buffers and pairs of inverters alone
proc buffered_load {net iterm} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        if {!$inverted} {
          return 1
        }
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[$load isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return 0
}

proc mend_scan_links {order_file} {
  set block [ord::get_db_block]
  set file [open $order_file]
  gets $file
  set mended 0
  set previous ""
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mend_scan_links: no flop $name"
    }
    if {$position > 0} {
      set source [[$previous findITerm QN] getNet]
      set scan_in [$inst findITerm SI]
      if {![buffered_load $source $scan_in]} {
        $scan_in disconnect
        $scan_in connect $source
        incr mended
      }
    }
    set previous $inst
  }
  close $file
  return $mended
}
