lassign $argv level out_dir threshold_flavors threads
set_thread_count $threads

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# RVT comes first and is always read: its library sets the units (ps, fF), and
# the RTL instantiates its clock gate and synchronizer flop.
set threshold_flavors [concat RVT [lsearch -all -inline -not -exact $threshold_flavors RVT]]
foreach flavor $threshold_flavors {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# CELLS
# Weak cells are barred as in the platform's own list. Flops are the DFFHQN
# family alone, whose SDFH twins the scan swap needs (DFFHQx4 has none).
# Clock gates and the flop with asynchronous set and reset come only from the
# RTL, which places them in its wrappers and reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# DESIGN
# Registers keep their names and polarity, so that the equivalence check and
# the scan swap find each one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources [concat rtl/prs_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/prs_pkg.sv]]
if {$level eq "prs_cluster"} {
  read_rtl -top prs_cluster -blackbox prs_partition $sources
  set_reset_inputs {core_rst_n bus_rst_n}
} else {
  read_rtl -top $level $sources
  set_reset_inputs core_rst_n
}
link_design

# Clock gates that the RTL places stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers. A zero
# latency keeps the estimated clock tree from being charged to port paths,
# which it would take from outputs and give to inputs.
set_clock_latency 0 [all_clocks]

# Late derates 5% above the sign-off ones leave room for what placement and
# routing lose.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# SYNTHESIS
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/netlist.v

# REPORTS
# Reports use the sign-off derates again.
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

# SUMMARY
set count(total) 0
set count(registers) 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(total)
  if {[regexp {^(DFF|SDF)} $master]} {
    incr count(registers)
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    incr count($flavor)
  } else {
    incr count(other)
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "level         $level"
puts $summary "cells         $count(total)"
puts $summary "registers     $count(registers)"
foreach {flavor name} {R RVT L LVT SL SLVT other macros/boxes} {
  set number [expr {[info exists count($flavor)] ? $count($flavor) : 0}]
  puts $summary [format "%-13s %d (%.1f%%)" $name $number [expr {100.0 * $number / max(1, $count(total))}]]
}
puts $summary [format "worst setup   %.1f ps" [worst_slack -max]]
puts $summary [format "total setup   %.1f ps" [total_negative_slack -max]]
close $summary
