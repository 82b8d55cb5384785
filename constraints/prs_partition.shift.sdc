source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the clock gates are held open, so every chain shifts.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# The block's timing views are written with ::timing_views set, because the
# view would otherwise count the driving cell into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Budgets count from the mean clock arrival at the registers.
set core [at_mean_arrival core_clk]

# TESTER PORTS
# The tester drives and samples every port with 2 ns on its side.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
