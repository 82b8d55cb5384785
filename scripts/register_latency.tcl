source [file join [file dirname [info script]] .. flow common load.tcl]
source [file join flow $level settings.tcl]

# Clock arrival at every register of the block after the clock port, at one corner, from the routed layout and
# its extraction. The top balances a partition's clock pin to the mean of these. SRAMs are
# left out, because they hang on the tree apart from the registers.
set corner $::env(CORNER)
foreach lib [dict get $liberty_files $corner] {
  read_liberty $lib
}
read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1
apply_constraints
read_spef [file join $build_dir 6_final.spef]

# Arrivals count from the clock port. Each is the middle of the early and the late arrival,
# as flat timing counts the mean.
proc arrival {object} {
  expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2.0}
}
proc register_arrivals {} {
  set port_arrival [arrival [get_ports core_clk]]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} continue
    if {[[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    if {![string is double -strict [get_property $pin arrival_min_rise]]
        || ![string is double -strict [get_property $pin arrival_max_rise]]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {[arrival $pin] - $port_arrival}]
  }
  if {![llength $arrivals]} {
    error "no clocked register pins"
  }
  return $arrivals
}

# DRIVERS
# The top drives each partition's clock pin from a buffer of its own tree, and the slew of
# that buffer moves the whole tree inside: behind the constraints' BUFx2 the mean read 9 ps
# later than flat timing found it. Each cell that the top's tree may put there gets a row:
# the tree's buffers and the delay cells that the top's tree stage tries before the pin
# (clock_buffers and clock_delay_buffers in the top's settings).
set drivers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
  BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R}
set file [open $::env(OUTPUT) w]
puts $file "corner\tdriver\tregisters\tearliest_ps\tmean_ps\tlatest_ps"
foreach driver $drivers {
  set_driving_cell -lib_cell $driver -pin Y [get_ports core_clk]
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / $count}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $corner $driver $count $earliest $mean $latest]
  puts [format "Register clock arrival at %s behind %s: %d registers, earliest %.1f, mean %.1f, latest %.1f ps" \
    $corner $driver $count $earliest $mean $latest]
}
close $file
