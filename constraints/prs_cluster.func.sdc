source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name bus_clk -period 952 [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk bus_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk bus_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk bus_clk}]
}

# TEST CONTROLS
# Functional mode: scan muxes select functional data and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets and the clock
# gates are not forced open.
set_case_analysis 0 [get_ports test_mode]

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

# CORE CLOCK: HEADER WINDOWS
set_input_delay {*}$core -max 450 [get_ports {hdr*_data hdr*_valid}]
set_input_delay {*}$core -min 0 [get_ports {hdr*_data hdr*_valid}]
set_output_delay {*}$core -max 450 [get_ports hdr*_ready]
set_output_delay {*}$core -min 0 [get_ports hdr*_ready]

# CORE CLOCK: HEADER VECTOR
set_output_delay {*}$core -max 500 [get_ports {vec_data vec_port vec_status vec_valid}]
set_output_delay {*}$core -min 0 [get_ports {vec_data vec_port vec_status vec_valid}]
set_input_delay {*}$core -max 500 [get_ports vec_ready]
set_input_delay {*}$core -min 0 [get_ports vec_ready]

# CORE CLOCK: CONFIGURATION
set_input_delay {*}$core -max 550 [get_ports {cfg_in_data cfg_in_first cfg_in_last cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core -min 0 [get_ports {cfg_in_data cfg_in_first cfg_in_last cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core -max 550 [get_ports {cfg_in_ready cfg_out_data cfg_out_first cfg_out_last cfg_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {cfg_in_ready cfg_out_data cfg_out_first cfg_out_last cfg_out_valid}]

# CORE CLOCK: RESET
# The core reset is asynchronous and reaches only its synchronizer, whose two
# stages absorb a late release. It is bounded to one core period instead of
# being timed against the clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
# Removal at the synchronizer is not checked, for the same reason.
set_false_path -hold -from [get_ports core_rst_n]

# BUS CLOCK: PASSING BUS
set_input_delay {*}$bus -max 380 [get_ports pass_in]
set_input_delay {*}$bus -min 0 [get_ports pass_in]
set_output_delay {*}$bus -max 380 [get_ports pass_out]
set_output_delay {*}$bus -min 0 [get_ports pass_out]

# BUS CLOCK: RESET
# The bus reset is asynchronous and reaches only its synchronizer, whose two
# stages absorb a late release. It is bounded to one bus period instead of
# being timed against the clock.
set_max_delay -ignore_clock_latency 952 -from [get_ports bus_rst_n]
# Removal at the synchronizer is not checked, for the same reason.
set_false_path -hold -from [get_ports bus_rst_n]

# SCAN CHAINS
# The chains carry no data in functional mode and are timed in shift mode, so
# here their port paths are only bounded, to one core period, which keeps the
# placer from stretching them. The bounds wait until the chains are stitched,
# because before that no path exists for them to match.
if {[llength [get_fanout -from [get_ports scan_in] -flat -endpoints_only]]} {
  # Scan inputs feed only scan flops, which take functional data here.
  set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in]
  # Hold on the scan inputs is checked in shift mode. A timing view keeps it, because the
  # level above reads one view in both of its modes, and its shift mode needs the hold
  # check at each scan input (flat shift timing at FF missed it by 4.5 ps, Top routing 4,
  # run 8, while the top's own timing saw no check there).
  if {![info exists ::timing_views] || !$::timing_views} {
    set_false_path -hold -from [get_ports scan_in]
  }
  # Scan outputs show the last flop of each chain, which means nothing here.
  set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out]
  # Hold on the scan outputs is checked in shift mode.
  set_false_path -hold -to [get_ports scan_out]
}
