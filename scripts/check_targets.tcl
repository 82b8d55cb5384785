source [file join [file dirname [info script]] .. flow common platform.tcl]

set failures 0
proc check {condition message} {
  if {$condition} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc within {value range} {
  lassign $range low high
  expr {$value >= $low && $value <= $high}
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "FAIL no DEF: set DEF to a placed or routed layout"
  exit 1
}
set def_file $::env(DEF)
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : [file join [file dirname $def_file] scan chains.tsv]}]
set flop_file [file join [file dirname $chain_file] flops.tsv]

# TARGETS
# The specification asks for about 2:1 at the partition and 1.2:1, wider east-west, at the
# top. Both outlines are held to within a tenth of that ratio, 1.8 to 2.2 and 1.08 to 1.32.
# The partition is held to 48% once the tree and repairs are in, which is about 45% at
# placement. The top has no utilization target of its own.
if {[string match *6_final* $def_file]} {
  set partition_utilization {46.0 50.0}
} else {
  set partition_utilization {43.0 47.0}
}
set targets [dict create \
  prs_partition [dict create utilization $partition_utilization aspect {1.8 2.2}] \
  prs_cluster [dict create utilization {} aspect {1.08 1.32}]]
set slvt_max 35.0
set channel_max 12.0
set chain_length_max 400

# DESIGN
set definition [open $def_file]
set level ""
while {[gets $definition line] >= 0} {
  if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> level]} {
    break
  }
}
close $definition
if {![dict exists $targets $level]} {
  puts "FAIL $def_file: design '$level' is not a level with targets"
  exit 1
}
puts "Level $level, $def_file"

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {$level eq "prs_cluster"} {
  set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : "build/prs_partition/abstract/prs_partition.lef"}]
  if {![file exists $partition_lef]} {
    puts "FAIL no partition abstract $partition_lef: set PARTITION_LEF"
    exit 1
  }
  read_lef $partition_lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$die_width / $die_height}]
set aspect_range [dict get $targets $level aspect]
check [within $aspect $aspect_range] [format "aspect %.3f (die %.3f x %.3f um, core %.3f x %.3f um), allowed %s" \
  $aspect $die_width $die_height $core_width $core_height $aspect_range]

# UTILIZATION AND THRESHOLD FLAVORS
# Fillers and decaps come after placement and are left out, so that a routed layout reads as
# its placement did. A standard cell is one with a signal pin, which leaves out taps too.
set used 0.0
set cells 0
set slvt 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ni $sram_masters} {
      lappend blocks $inst
    }
    continue
  }
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
  if {[llength $signals]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set utilization_range [dict get $targets $level utilization]
if {[llength $utilization_range]} {
  check [within $utilization $utilization_range] \
    [format "utilization %.1f%% (cells, taps, macros over the core), allowed %s" $utilization $utilization_range]
} else {
  puts [format "INFO utilization %.1f%% (cells, taps, macros over the core), no target at this level" $utilization]
}

set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
check [expr {$cells > 0 && $slvt_share <= $slvt_max}] \
  [format "SLVT %.1f%% of %d standard cells (%d), at most %.0f%%" $slvt_share $cells $slvt $slvt_max]

# CHANNELS
# Two partitions face each other across a channel where their sides overlap and no third
# partition stands between them.
proc between {box first second axis} {
  if {$axis eq "x"} {
    expr {[$box xMin] >= [$first xMax] && [$box xMax] <= [$second xMin] &&
          [$box yMax] > max([$first yMin], [$second yMin]) && [$box yMin] < min([$first yMax], [$second yMax])}
  } else {
    expr {[$box yMin] >= [$first yMax] && [$box yMax] <= [$second yMin] &&
          [$box xMax] > max([$first xMin], [$second xMin]) && [$box xMin] < min([$first xMax], [$second xMax])}
  }
}

if {$level eq "prs_cluster" && [llength $blocks] < 2} {
  check 0 "partitions found: [llength $blocks]"
}
set channels 0
foreach first $blocks {
  set a [$first getBBox]
  foreach second $blocks {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    set pair "[$first getName] to [$second getName]"
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      if {[$first getName] < [$second getName]} {
        check 0 "$pair overlap"
      }
      continue
    }
    foreach axis {x y} {
      if {$axis eq "x"} {
        set facing [expr {[$a xMax] <= [$b xMin] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set side "east"
      } else {
        set facing [expr {[$a yMax] <= [$b yMin] && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]}]
        set gap [expr {[$b yMin] - [$a yMax]}]
        set side "north"
      }
      if {!$facing} {
        continue
      }
      set open 1
      foreach other $blocks {
        if {$other ne $first && $other ne $second && [between [$other getBBox] $a $b $axis]} {
          set open 0
        }
      }
      if {$open} {
        incr channels
        check [expr {[um $gap] <= $channel_max}] \
          [format "channel %s (%s) %.3f um, at most %.1f" $pair $side [um $gap] $channel_max]
      }
    }
  }
}
if {![llength $blocks]} {
  puts "INFO no partitions at this level, no channels"
}

# SCAN CHAINS
# The record gives each chain's length and clock domain. The flops listed for a chain are
# also traced here to their clock port, so that the recorded domain is that of every flop.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return "[[lindex $ports 0] getName] [expr {$inverted ? "fall" : "rise"}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set inverted [expr {$inverted ^ [string match *INV* $master]}]
      set net [[$cell findITerm A] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
  return "unclocked"
}

set recorded {}
if {![file exists $chain_file]} {
  check 0 "scan chain record $chain_file exists"
} else {
  set record [open $chain_file]
  gets $record
  while {[gets $record line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] chain scan_in scan_out length inverting clock
    dict set recorded $chain [list $scan_in $scan_out $length $clock]
  }
  close $record
  check [expr {[dict size $recorded] > 0}] "scan chain record $chain_file lists [dict size $recorded] chains"
}

set members {}
set listing [file exists $flop_file]
if {[dict size $recorded] && $listing} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set order [open $flop_file]
  gets $order
  while {[gets $order line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend members $chain $name
  }
  close $order
} elseif {[dict size $recorded]} {
  check 0 "flop list $flop_file exists"
}

set longest 0
dict for {chain entry} $recorded {
  lassign $entry scan_in scan_out length clock
  set counted [string is integer -strict $length]
  if {$counted} {
    set longest [expr {max($longest, $length)}]
  }
  check [expr {$counted && $length >= 1 && $length <= $chain_length_max}] \
    "chain $chain holds $length flops, at most $chain_length_max"
  if {!$listing} {
    continue
  }

  set port [$block findBTerm [lindex $clock 0]]
  set ports_found [expr {[$block findBTerm $scan_in] ne "NULL" && [$block findBTerm $scan_out] ne "NULL"}]
  set domain_ok [expr {$port ne "NULL" && [$port getIoType] eq "INPUT" && [lindex $clock 1] in {rise fall} && [llength $clock] == 2}]
  set flops [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]
  set listed [llength $flops]
  set domains {}
  set missing {}
  foreach name $flops {
    if {[dict exists $names $name]} {
      dict set domains [clock_of [dict get $names $name]] 1
    } else {
      lappend missing $name
    }
  }
  check [expr {$ports_found && $listed == $length && ![llength $missing]}] \
    "chain $chain from $scan_in to $scan_out lists $listed flops, recorded $length[expr {$ports_found ? "" : ", a port missing"}][expr {[llength $missing] ? ", [llength $missing] flops not in the layout" : ""}]"
  check [expr {$domain_ok && [dict keys $domains] eq [list $clock]}] \
    "chain $chain in one clock domain: recorded '$clock', traced '[join [dict keys $domains] {', '}]'"
}
if {[dict size $recorded]} {
  puts "INFO [dict size $recorded] chains, longest $longest flops"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
