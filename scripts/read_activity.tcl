source [file join [file dirname [info script]] .. flow common platform.tcl]

# LIBRARIES AND NETLISTS
foreach lib [dict get $liberty_files $setup_corner] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# ACTIVITY
# The caller reads the count of pins left without activity from the report.
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation -report_unannotated
