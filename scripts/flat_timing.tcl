source [file join [file dirname [info script]] flat_load.tcl]

set path_count 5

# SLACK BY PATH GROUP AND REGION
# Every endpoint of the side with its worst path in each group. A region is the top or the
# partition copy that holds the endpoint, which counts there once, at its worst group.
proc add_slack {figures key slack} {
  if {[dict exists $figures $key]} {
    lassign [dict get $figures $key] worst total count
  } else {
    lassign {1e30 0.0 0} worst total count
  }
  dict set figures $key [list [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}] [expr {$count + ($slack < 0)}]]
}

proc endpoint_slacks {side} {
  with_output_to_variable text [list report_checks -path_delay $side -format end \
    -group_path_count 100000000 -endpoint_path_count 1]
  set groups {}
  set endpoints {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (.+)$} $line -> group]} {
      continue
    } elseif {[regexp {^(\S+)(?: \([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> endpoint slack]} {
      if {$group eq ""} {
        fail "unparsed line of the $side endpoint report: $line"
      }
      set groups [add_slack $groups $group $slack]
      if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
        dict set endpoints $endpoint $slack
      }
    } elseif {[string trim $line] ne "" && ![regexp {^(-+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$} $line]} {
      fail "unparsed line of the $side endpoint report: $line"
    }
  }
  if {![dict size $groups]} {
    fail "no $side path was timed"
  }
  set regions [dict create top {1e30 0.0 0}]
  foreach partition $::partitions {
    dict set regions $partition {1e30 0.0 0}
  }
  dict for {endpoint slack} $endpoints {
    set regions [add_slack $regions [region $endpoint] $slack]
  }
  list $groups $regions
}

# FIGURES OF THE LEVELS ALONE
# Runs of this script on each level by itself, with the same inputs, written beforehand.
proc level_figures {variable} {
  set file [setting $variable ""]
  if {$file eq ""} {
    return {}
  }
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set figures {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(max|min) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+)$} $line -> side worst total count]} {
      dict set figures $side [list $worst $total $count]
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of $file: $line"
    }
  }
  close $channel
  if {![dict exists $figures max] || ![dict exists $figures min]} {
    fail "$file lacks setup or hold figures"
  }
  return $figures
}
set partition_alone [level_figures PARTITION_FIGURES]
set top_alone [level_figures TOP_FIGURES]

# REPORT
set channel [open $report_file w]
report_header $channel "Flat timing"
if {[llength $partitions] && [dict size $partition_alone] && [dict size $top_alone]} {
  puts $channel "  alone: the partition by itself, and the top with the partition's timing views"
}
foreach {side check} {max setup min hold} {
  lassign [endpoint_slacks $side] groups regions
  puts $channel ""
  puts $channel [format "%-14s %10s %12s %8s" $check "WNS (ps)" "TNS (ps)" failing]
  dict for {group figures} $groups {
    lassign $figures worst total count
    puts $channel [format "%-14s %10.1f %12.1f %8d" $group $worst $total $count]
  }
  set worst_all [tcl::mathfunc::min {*}[lmap figures [dict values $groups] { lindex $figures 0 }]]
  set total_all 0.0
  set count_all 0
  dict for {region figures} $regions {
    lassign $figures worst total count
    set total_all [expr {$total_all + $total}]
    incr count_all $count
  }
  dict set result $side [list $worst_all $total_all $count_all]

  puts $channel ""
  set heading [format "%-14s %10s %12s %8s" "$check by region" "WNS (ps)" "TNS (ps)" failing]
  if {[llength $partitions] && [dict size $partition_alone] && [dict size $top_alone]} {
    append heading "   alone: WNS, TNS"
  }
  puts $channel $heading
  dict for {region figures} $regions {
    lassign $figures worst total count
    if {$worst > 1e29} {
      set line [format "%-14s %10s %12.1f %8d" $region none $total $count]
    } else {
      set line [format "%-14s %10.1f %12.1f %8d" $region $worst $total $count]
    }
    set alone [expr {$region eq "top" ? $top_alone : $partition_alone}]
    if {[llength $partitions] && [dict size $partition_alone] && [dict size $top_alone]} {
      lassign [dict get $alone $side] alone_worst alone_total
      append line [format "   %.1f, %.1f" $alone_worst $alone_total]
    }
    puts $channel $line
  }

  puts $channel ""
  puts $channel "worst $check paths"
  with_output_to_variable summary [list report_checks -path_delay $side -format summary \
    -group_path_count $path_count -endpoint_path_count 1 -digits 1]
  puts $channel [string trimright $summary]
}

# The setup side binds at the slow corner and the hold side at the fast one, but every
# session judges both, as sign-off does at each corner.
set missed {}
dict for {side figures} $result {
  lassign $figures worst total count
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst < 0} {
    lappend missed [format "%s %.1f ps, %d endpoints" $check $worst $count]
  }
}
puts $channel ""
if {[llength $missed]} {
  puts $channel "FLAT TIMING MISSED: [join $missed {; }]"
} else {
  puts $channel "FLAT TIMING MET"
}
close $channel

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $paths_file

set channel [open $figures_file w]
dict for {side figures} $result {
  puts $channel [format "%s %.1f %.1f %d" $side {*}$figures]
}
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
if {[llength $missed]} {
  exit 1
}
