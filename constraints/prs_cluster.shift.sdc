source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk bus_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk bus_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk bus_clk}]
}

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the clock gates are held open, so every chain shifts, and the
# reset ports drive the resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the top's own registers.
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival bus_clk]

# TESTER PORTS
# The tester drives and samples every port with 2 ns on its side. The last
# three chains are the top's bus chains, which shift on the bus clock.
set bus_inputs [get_ports {pass_in bus_rst_n scan_in[161] scan_in[162] scan_in[163]}]
set bus_outputs [get_ports {pass_out scan_out[161] scan_out[162] scan_out[163]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] $bus_inputs]
set core_outputs [delete_from_list [all_outputs] $bus_outputs]

set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
