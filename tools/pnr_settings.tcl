# REPAIR PRICE
# On the routed partition the setup repair stopped at -13 ps with room to spare, because the
# router prices area against period. A higher price of period lets it finish the last ends.
set_opt_config -area_per_period 20

# REPAIR ON EXTRACTED WIRES
# Times are in the libraries' picoseconds and margins in percent of each limit.
# With all_gains, a round is routed for any gain, and a narrow miss at the end gets its late
# nets shortened and the clocks of its late registers moved.
proc routed_repair {rules setup_margin hold_margin slew_margin cap_margin {all_gains 0}} {
  set options {}
  if {$all_gains} {
    lappend options -all_gains
  }
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] {*}$options
}
