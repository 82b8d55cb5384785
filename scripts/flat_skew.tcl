source [file join [file dirname [info script]] flat_load.tcl]

set clock_name core_clk
set skew_limit 100.0
set top_offset_limit 5.0
set extreme_count 5

# ARRIVALS
# A pin's arrival is taken midway between its early and late arrival, which takes the 5% derates
# back out, as the port budgets' mean clock arrival does.
set registers {}
set srams {}
set clock [get_clocks $clock_name]
foreach edge {rise fall} {
  foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set name [get_full_name $pin]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      fail "no $clock_name arrival at $name (early $early, late $late)"
    }
    set sample [list $name [expr {($early + $late) / 2.0}] $early $late]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      lappend srams $sample
    } else {
      lappend registers $sample
    }
  }
}
if {![llength $registers]} {
  fail "no register is clocked by $clock_name"
}

proc spread {samples} {
  set sorted [lsort -real -index 1 $samples]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap sample $samples { lindex $sample 1 }]] / [llength $samples]}]
  list $sorted [lindex $earliest 1] [lindex $latest 1] $mean
}

# REPORT
set channel [open $report_file w]
report_header $channel "Clock skew"
lassign [spread $registers] sorted earliest latest mean
set skew [expr {$latest - $earliest}]
set early_least [tcl::mathfunc::min {*}[lmap sample $registers { lindex $sample 2 }]]
set late_most [tcl::mathfunc::max {*}[lmap sample $registers { lindex $sample 3 }]]
puts $channel ""
puts $channel "$clock_name at [llength $registers] register clock pins"
puts $channel [format "  latest   %7.1f ps" $latest]
puts $channel [format "  earliest %7.1f ps" $earliest]
puts $channel [format "  mean     %7.1f ps" $mean]
puts $channel [format "  skew     %7.1f ps (at most %.0f)" $skew $skew_limit]
puts $channel [format "  latest late against earliest early arrival, with derates: %.1f ps" [expr {$late_most - $early_least}]]

# A partition's clock pin is timed at the first cell inside that it drives.
proc pin_arrival {partition} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/$::clock_name] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no $::clock_name arrival at [get_full_name $pin]"
      }
      lappend loads [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $loads]} {
    fail "no cell inside $partition is driven by its $::clock_name pin"
  }
  tcl::mathfunc::min {*}$loads
}

puts $channel ""
puts $channel [format "%-14s %8s %9s %9s %9s %8s %9s" region registers "earliest" "latest" "mean" "spread" "clock pin"]
set regions [dict create top {}]
foreach partition $partitions {
  dict set regions $partition {}
}
foreach sample $registers {
  dict lappend regions [region [lindex $sample 0]] $sample
}
set pins {}
set top_mean ""
dict for {region samples} $regions {
  if {![llength $samples]} continue
  lassign [spread $samples] - first last average
  if {$region eq "top"} {
    set top_mean $average
  }
  set line [format "%-14s %8d %9.1f %9.1f %9.1f %8.1f" $region [llength $samples] $first $last $average [expr {$last - $first}]]
  if {$region ne "top"} {
    set arrival [pin_arrival $region]
    lappend pins $arrival
    append line [format " %9.1f" $arrival]
  }
  puts $channel $line
}
if {[llength $pins]} {
  puts $channel [format "spread of the partitions' clock pins: %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
}

# Port budgets count from the mean arrival of all registers flat, so the top's own
# registers, which launch and capture at its ports, must sit at that mean.
set top_offset ""
if {[llength $pins]} {
  if {$top_mean eq ""} {
    fail "no register of the top itself"
  }
  set top_offset [expr {$top_mean - $mean}]
  puts $channel [format "top's mean against the flat mean: %+.1f ps (at most %.0f either way)" $top_offset $top_offset_limit]
}

puts $channel ""
puts $channel "latest registers"
foreach sample [lrange [lreverse $sorted] 0 $extreme_count-1] {
  puts $channel [format "  %7.1f  %s" [lindex $sample 1] [lindex $sample 0]]
}
puts $channel "earliest registers"
foreach sample [lrange $sorted 0 $extreme_count-1] {
  puts $channel [format "  %7.1f  %s" [lindex $sample 1] [lindex $sample 0]]
}

# The SRAMs hang on the register tree but are no registers of the skew target.
if {[llength $srams]} {
  lassign [spread $srams] sram_sorted sram_earliest sram_latest
  puts $channel ""
  puts $channel [format "SRAM clock pins, not counted above: %d from %.1f to %.1f ps" \
    [llength $srams] $sram_earliest $sram_latest]
  foreach sample [list [lindex $sram_sorted end] [lindex $sram_sorted 0]] {
    puts $channel [format "  %7.1f  %s" [lindex $sample 1] [lindex $sample 0]]
  }
}

puts $channel ""
set missed [expr {$skew > $skew_limit}]
if {$missed} {
  puts $channel [format "CLOCK SKEW MISSED: %.1f ps over %.0f" $skew $skew_limit]
} else {
  puts $channel [format "CLOCK SKEW MET: %.1f ps" $skew]
}
if {$top_offset ne ""} {
  if {abs($top_offset) > $top_offset_limit} {
    puts $channel [format "TOP MEAN MISSED: %+.1f ps from the flat mean" $top_offset]
    set missed 1
  } else {
    puts $channel [format "TOP MEAN MET: %+.1f ps from the flat mean" $top_offset]
  }
}
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
if {$missed} {
  exit 1
}
