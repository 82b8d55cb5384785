source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# TEST CONTROLS
# Functional mode: scan muxes select functional data and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the clock gates are not forced open.
set_case_analysis 0 [get_ports test_mode]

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

# RESET
set_input_delay {*}$core -max 500 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# HEADER WINDOWS
set_input_delay {*}$core -max 600 [get_ports {hdr_data hdr_valid}]
set_input_delay {*}$core -min 0 [get_ports {hdr_data hdr_valid}]
set_output_delay {*}$core -max 600 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# HEADER VECTOR BEATS
set_output_delay {*}$core -max 600 [get_ports {vec_data vec_beat vec_status vec_valid}]
set_output_delay {*}$core -min 0 [get_ports {vec_data vec_beat vec_status vec_valid}]
set_input_delay {*}$core -max 550 [get_ports vec_ready]
set_input_delay {*}$core -min 0 [get_ports vec_ready]

# CONFIGURATION
set_input_delay {*}$core -max 500 [get_ports {cfg_req_data cfg_req_last cfg_req_valid}]
set_input_delay {*}$core -min 0 [get_ports {cfg_req_data cfg_req_last cfg_req_valid}]
set_output_delay {*}$core -max 500 [get_ports {cfg_req_ready cfg_rsp_data cfg_rsp_last cfg_rsp_valid}]
set_output_delay {*}$core -min 0 [get_ports {cfg_req_ready cfg_rsp_data cfg_rsp_last cfg_rsp_valid}]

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
