source [file join [file dirname [info script]] .. flow common platform.tcl]

proc fail {message} {
  puts "FLAT ERROR: $message"
  exit 2
}

proc setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {![llength $args]} {
    fail "$name is not set"
  }
  lindex $args 0
}

# RUN SETTINGS
set top [setting TOP]
set mode [setting MODE]
set corner [setting CORNER]
set partition_master prs_partition
set partition_view [setting PARTITION_VIEW netlist]
set unannotated_limit [setting UNANNOTATED_LIMIT 0]

# A report that is left from an earlier run must not pass for this one.
set report_file [setting REPORT]
set paths_file [file rootname $report_file].rpt
set figures_file [file rootname $report_file].figures
file delete $report_file $paths_file $figures_file
file mkdir [file dirname $report_file]

if {$mode ni {func shift}} {
  fail "no mode $mode, expected func or shift"
}
if {![dict exists $liberty_files $corner]} {
  fail "no corner $corner, expected one of [dict keys $liberty_files]"
}
if {$partition_view ni {netlist liberty}} {
  fail "no partition view $partition_view, expected netlist or liberty"
}

# A level's results come from the flow's folder (6_final.v, 6_final.spef) or from a sign-off
# run's (layout/final.v, parasitics/CORNER.spef). A file named in the environment wins.
proc level_inputs {folder prefix} {
  if {[file exists [file join $folder layout final.v]]} {
    set netlist [file join $folder layout final.v]
    set spef [file join $folder parasitics $::corner.spef]
  } else {
    set netlist [file join $folder 6_final.v]
    set spef [file join $folder 6_final.spef]
  }
  set netlist [setting ${prefix}_NETLIST $netlist]
  set spef [setting ${prefix}_SPEF $spef]
  foreach file [list $netlist $spef] {
    if {![file isfile $file] || ![file readable $file]} {
      fail "cannot read $file"
    }
  }
  list $netlist $spef
}

# INPUTS
lassign [level_inputs [setting TOP_RESULTS] TOP] top_netlist top_spef
set input_lines [list "$top netlist $top_netlist" "$top parasitics $top_spef"]
set partition_netlist ""
set partition_spef ""
if {$top ne $partition_master} {
  if {$partition_view eq "netlist"} {
    lassign [level_inputs [setting PARTITION_RESULTS] PARTITION] partition_netlist partition_spef
    lappend input_lines "$partition_master netlist $partition_netlist" "$partition_master parasitics $partition_spef"
  } else {
    set view_file ${partition_master}_[string tolower $corner].lib
    set partition_liberty [setting PARTITION_LIBERTY [file join [setting PARTITION_RESULTS] abstract $view_file]]
    if {![file isfile $partition_liberty]} {
      fail "cannot read $partition_liberty"
    }
    lappend input_lines "$partition_master timing view $partition_liberty"
  }
}

# LIBRARIES AND NETLISTS
foreach lib [dict get $liberty_files $corner] {
  read_liberty $lib
}
if {$partition_view eq "liberty" && $top ne $partition_master} {
  read_liberty $partition_liberty
}
if {$partition_netlist ne ""} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design $top

# A cell or module that no library or netlist defines is linked as an empty box, which
# would time as if it were not there.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no library cell: [lrange $unlinked 0 9]"
}

set partitions {}
if {$top ne $partition_master} {
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition_master" *] { get_full_name $cell }]]
  if {![llength $partitions]} {
    fail "$top holds no instance of $partition_master"
  }
}

# PARASITICS
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::partition_spef ne ""} {
    foreach partition $::partitions {
      read_spef -path $partition $::partition_spef
    }
  }
}

# CONSTRAINTS AND PARASITICS
# The SDC places its port budgets from the extracted clock arrival, and its set_load is timed
# rightly only once the parasitics are read again after it.
read_parasitics
set ::clock_tree_built 1
read_sdc [file join constraints $top.$mode.sdc]
# The SRAMs inside the partitions keep twice the cells' derate for their typical-only view, as
# in the partition's own constraints. The top's constraints derate every cell by 5% only.
set sram_cells [get_lib_cells [lmap sram $sram_masters { string cat */ $sram }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
read_parasitics

# ANNOTATION
# Drivers without parasitics count against the limit when their net has a load. A dangling
# output (an adder's unused carry, say) has no wire to extract.
with_output_to_variable annotation_text {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set dangling {}
set listed 0
set found 0
foreach line [split $annotation_text \n] {
  if {[regexp {^Found ([0-9]+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr found $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
      lappend unannotated $name
    } else {
      lappend dangling $name
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {$listed != $found} {
  fail "the annotation report counts $found drivers without parasitics and lists $listed"
}
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded drivers have no parasitics (at most $unannotated_limit): [lrange $unannotated 0 9]"
}

# NETS LEFT OUT OF A FILE
# The timer takes a net across a partition's edge as annotated when either level's file has
# its part of it, so each file is also held by name to the nets of its own level. A port net
# of the partition counts its port as one end.
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- key name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $text] {
    dict set names $key $name
  }
  set nets {}
  foreach {- name} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set nets [regsub -all {\\(.)} $name {\1}] 1
  }
  if {![dict size $nets]} {
    fail "$file holds no net"
  }
  return $nets
}

proc missing_nets {file scope} {
  set annotated [spef_nets $file]
  set prefix [expr {$scope eq "" ? "" : "$scope/"}]
  set ports {}
  if {$scope ne ""} {
    foreach pin [get_pins $prefix*] {
      dict set ports [string range [get_full_name $pin] [string length $prefix] end] 1
    }
  }
  set missing {}
  foreach net [get_nets -quiet $prefix*] {
    set name [string range [get_full_name $net] [string length $prefix] end]
    set ends [llength [get_pins -quiet -of_objects $net]]
    if {$scope eq ""} {
      incr ends [llength [get_ports -quiet -of_objects $net]]
    } elseif {[dict exists $ports $name]} {
      incr ends
    }
    if {$ends >= 2 && ![dict exists $annotated $name]} {
      lappend missing $prefix$name
    }
  }
  return $missing
}

set missing {}
if {[llength $partitions] && $partition_spef ne ""} {
  set missing [missing_nets $top_spef ""]
  lappend missing {*}[missing_nets $partition_spef [lindex $partitions 0]]
  if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] loaded nets are missing from their level's parasitics (at most $unannotated_limit): [lrange $missing 0 9]"
  }
}

# CLOCKS
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock: [lrange $unclocked 0 9]"
}

proc region {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return top
}

proc report_header {channel title} {
  puts $channel "$title of $::top, mode $::mode, corner $::corner"
  puts $channel ""
  foreach line $::input_lines {
    puts $channel "  $line"
  }
  if {[llength $::partitions]} {
    puts $channel "  $::partition_master copies: $::partitions"
  }
  puts $channel "  derates: 5% early and late on cells and nets, 10% on the SRAM cells"
  puts $channel "  loaded drivers without parasitics: [llength $::unannotated] (at most $::unannotated_limit)"
  if {[llength $::partitions] && $::partition_spef ne ""} {
    puts $channel "  loaded nets missing from their level's parasitics: [llength $::missing] (at most $::unannotated_limit)"
  }
  if {[llength $::dangling]} {
    puts $channel "  dangling drivers without parasitics: [llength $::dangling] ([lrange $::dangling 0 5])"
  }
}
