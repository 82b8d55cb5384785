# SCAN CHAIN REORDER
# Chains stitched before the tree link flops whose clock paths often part near the root, and
# the derates on the uncommon part then cost a hold buffer at the fast corner. Once the tree
# stands, each chain keeps its flops and ports but follows the tree down to its leaves.

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# CHAIN TRACING
# From a net, through buffers and inverters, to the one scan input or chain end it reaches.
# Returns the sink pin, the inversions on the way and the buffers passed.
proc scan_link_sink {net tail} {
  set found {}
  set pending [list [list $net 0 {}]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted buffers
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || $iterm eq $tail} {
        lappend found [list $iterm $inverted $buffers]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}] \
            [concat $buffers [list $inst]]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "restitch_scan_chains: [llength $found] scan sinks on [$net getName]"
  }
  lindex $found 0
}

# Returns the net at the first flop's scan input, the inversions ahead of it, the flops in
# chain order, the scan output buffer's input pin and the buffers passed between flops.
proc trace_scan_chain {index} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    error "restitch_scan_chains: chain $index has no connected scan ports"
  }
  set tail ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {$tail eq "" || $tail eq "NULL"} {
    error "restitch_scan_chains: scan_out\[$index\] has no buffer"
  }

  set net [$input getNet]
  set head ""
  set head_inversions 0
  set flops {}
  set buffers {}
  while {1} {
    lassign [scan_link_sink $net $tail] sink inverted passed
    if {$head eq ""} {
      set head [$sink getNet]
      set head_inversions $inverted
    } else {
      if {$inverted} {
        error "restitch_scan_chains: an inverter between flops on [$net getName]"
      }
      lappend buffers {*}$passed
    }
    if {$sink eq $tail} {
      break
    }
    set inst [$sink getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "restitch_scan_chains: chain $index loops"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "restitch_scan_chains: [$inst getName] has no QN net"
    }
  }
  list $head $head_inversions $flops $tail $buffers
}

# ORDERING
# Points are {x y item}. The first and last stay in place, and the ones between are
# reordered by segment reversal and by moving runs of up to three points, until neither
# shortens the path.
proc shorten_path {points} {
  set count [llength $points]
  if {$count < 4} {
    return $points
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 2} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count - 1} {incr last} {
        set before [lindex $points [expr {$first - 1}]]
        set after [lindex $points [expr {$last + 1}]]
        set gain [expr {[scan_distance $before [lindex $points $first]]
          + [scan_distance [lindex $points $last] $after]
          - [scan_distance $before [lindex $points $last]]
          - [scan_distance [lindex $points $first] $after]}]
        if {$gain > 0} {
          set points [concat [lrange $points 0 [expr {$first - 1}]] \
            [lreverse [lrange $points $first $last]] [lrange $points [expr {$last + 1}] end]]
          set improved 1
        }
      }
    }
    for {set run 1} {$run <= 3} {incr run} {
      for {set first 1} {$first + $run < $count} {incr first} {
        set last [expr {$first + $run - 1}]
        set segment [lrange $points $first $last]
        set rest [concat [lrange $points 0 [expr {$first - 1}]] [lrange $points [expr {$last + 1}] end]]
        set removed [expr {[scan_distance [lindex $points [expr {$first - 1}]] [lindex $segment 0]]
          + [scan_distance [lindex $segment end] [lindex $points [expr {$last + 1}]]]
          - [scan_distance [lindex $points [expr {$first - 1}]] [lindex $points [expr {$last + 1}]]]}]
        set best 0
        set best_place -1
        set best_segment {}
        for {set place 1} {$place < [llength $rest]} {incr place} {
          set left [lindex $rest [expr {$place - 1}]]
          set right [lindex $rest $place]
          foreach candidate [list $segment [lreverse $segment]] {
            set added [expr {[scan_distance $left [lindex $candidate 0]]
              + [scan_distance [lindex $candidate end] $right] - [scan_distance $left $right]}]
            if {$removed - $added > $best} {
              set best [expr {$removed - $added}]
              set best_place $place
              set best_segment $candidate
            }
          }
        }
        if {$best_place > 0} {
          set points [concat [lrange $rest 0 [expr {$best_place - 1}]] $best_segment \
            [lrange $rest $best_place end]]
          set improved 1
        }
      }
    }
  }
  return $points
}

# Nearest neighbour from a start point, over points {x y item}
proc nearest_path {start points} {
  set path {}
  set here $start
  while {[llength $points]} {
    set best 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[scan_distance $here [lindex $points $index]] < [scan_distance $here [lindex $points $best]]} {
        set best $index
      }
    }
    set here [lindex $points $best]
    lappend path $here
    set points [lreplace $points $best $best]
  }
  return $path
}

# Clock buffers and gates from the root down to a flop, and its leaf net last
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {{}}
  }
  set leaf [$net getName]
  if {[info exists ::clock_branches($leaf)]} {
    return $::clock_branches($leaf)
  }
  set branch [list $leaf]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
    set branch [linsert $branch 0 [$cell getName]]
    if {$net eq "NULL"} {
      break
    }
  }
  set ::clock_branches($leaf) $branch
}

# Members are {x y inst position branch}. They are split by the tree node below depth, and
# the parts are ordered by their centres between the entry and exit points, starting from
# their mean place in the old chain. Each part is then ordered from the previous flop
# toward the next part's centre, down to the flops of one leaf. Neighbours on different
# leaves thus share as much of their clock path as the chain allows.
proc order_branch {members depth entry exit} {
  set parts [dict create]
  foreach member $members {
    dict lappend parts [lindex $member 4 $depth] $member
  }
  if {[dict size $parts] == 1 && [llength [lindex $members 0 4]] > $depth + 1} {
    return [order_branch $members [expr {$depth + 1}] $entry $exit]
  }
  if {[dict size $parts] == 1} {
    set points [lmap member $members { lrange $member 0 2 }]
    set path [shorten_path [list $entry {*}[nearest_path $entry $points] $exit]]
    return [lmap point [lrange $path 1 end-1] { lindex $point 2 }]
  }

  set centres {}
  dict for {key part} $parts {
    set x 0
    set y 0
    set mean 0
    foreach member $part {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
      incr mean [lindex $member 3]
    }
    set count [llength $part]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $key [expr {double($mean) / $count}]]
  }
  set centres [lsort -real -index 3 $centres]
  set centres [lrange [shorten_path [list $entry {*}$centres $exit]] 1 end-1]

  set order {}
  set here $entry
  foreach centre $centres next [concat [lrange $centres 1 end] [list $exit]] {
    set part [order_branch [dict get $parts [lindex $centre 2]] [expr {$depth + 1}] $here $next]
    lappend order {*}$part
    set here [scan_location [lindex $part end]]
  }
  return $order
}

proc chain_order {flops start end} {
  set members {}
  set position 0
  foreach inst $flops {
    lappend members [list {*}[scan_location $inst] $inst $position [clock_branch $inst]]
    incr position
  }
  order_branch $members 0 $start $end
}

# COUNTS

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc crossing_links {flops} {
  set count 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[leaf_of $from] ne [leaf_of $to]} {
      incr count
    }
  }
  return $count
}

proc chain_wire {start flops end} {
  set points [concat [list $start] [lmap inst $flops { scan_location $inst }] [list $end]]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [scan_distance $from $to]
  }
  return $length
}

# NETLIST EDITS
# The scan output buffers and the port nets are held against repair, so the hold is lifted
# for each connection and set again.
proc connect_held {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  set old [$iterm getNet]
  set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old_held} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
  if {$old_held} {
    $old setDoNotTouch 1
  }
}

# Buffers that placement's repair had put on the old links and that now drive nothing
proc remove_idle_buffers {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set loaded [expr {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)}]
      if {$loaded} {
        lappend kept $inst
        continue
      }
      if {$net ne "NULL"} {
        [$inst findITerm Y] disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
    set buffers $kept
  }
  return $removed
}

# RESTITCH

proc restitch_scan_chains {record_folder} {
  set block [ord::get_db_block]
  array unset ::clock_branches
  set summary_file [file join $record_folder chains.tsv]
  set record [open $summary_file]
  set header [gets $record]
  set chains {}
  while {[gets $record line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend chains [split $line \t]
    }
  }
  close $record
  if {![llength $chains]} {
    error "restitch_scan_chains: no chains in $summary_file"
  }

  set rows {}
  set order_rows {}
  set crossing_before 0
  set crossing_after 0
  set wire_before 0
  set wire_after 0
  set removed 0
  foreach chain $chains {
    lassign $chain index scan_in scan_out length inverting clock
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
      error "restitch_scan_chains: chain $index recorded on $scan_in and $scan_out"
    }
    lassign [trace_scan_chain $index] head head_inversions flops tail buffers
    if {[llength $flops] != $length} {
      error "restitch_scan_chains: chain $index traced [llength $flops] flops, recorded $length"
    }

    set head_driver [$head getFirstOutput]
    if {$head_driver ne "NULL"} {
      set start [scan_location [$head_driver getInst]]
    } else {
      set start [scan_location [lindex [[$block findBTerm $scan_in] getBPins] 0]]
    }
    set end [scan_location [$tail getInst]]
    set order [chain_order $flops $start $end]
    if {[lsort $order] ne [lsort $flops]} {
      error "restitch_scan_chains: chain $index lost flops in the reorder"
    }
    incr crossing_before [crossing_links $flops]
    incr crossing_after [crossing_links $order]
    incr wire_before [chain_wire $start $flops $end]
    incr wire_after [chain_wire $start $order $end]

    set net $head
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        connect_held $si $net
      }
      set net [[$inst findITerm QN] getNet]
      lappend order_rows [join [list $index $position [string map {\\ {}} [$inst getName]] \
        [expr {($head_inversions + $position) % 2}]] \t]
      incr position
    }
    if {[$tail getNet] ne $net} {
      connect_held $tail $net
    }
    incr removed [remove_idle_buffers $buffers]

    lassign [trace_scan_chain $index] traced_head traced_inversions traced_flops
    if {$traced_flops ne $order || $traced_head ne $head} {
      error "restitch_scan_chains: chain $index does not trace as reordered"
    }
    lappend rows [join [list $index $scan_in $scan_out $position \
      [expr {($head_inversions + $position) % 2}] $clock] \t]
  }

  set summary [open $summary_file.new w]
  puts $summary $header
  puts $summary [join $rows \n]
  close $summary
  set order [open [file join $record_folder flops.tsv.new] w]
  puts $order "chain\tposition\tinstance\tinversions"
  puts $order [join $order_rows \n]
  close $order
  file rename -force $summary_file.new $summary_file
  file rename -force [file join $record_folder flops.tsv.new] [file join $record_folder flops.tsv]

  set units [$block getDbUnitsPerMicron]
  puts [format "Scan reorder: %d chains, links across leaves %d before, %d after,\
    chain wire %.0f um before, %.0f um after, %d idle buffers removed" [llength $chains] \
    $crossing_before $crossing_after [expr {double($wire_before) / $units}] \
    [expr {double($wire_after) / $units}] $removed]
}
