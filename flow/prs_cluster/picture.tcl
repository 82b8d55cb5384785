source [file join [file dirname [info script]] .. common platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(PARTITION_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)

# At this size the buses on M6 and M7 and the grid above cover everything, so the view keeps
# the partitions and the wiring of the strips and channels on M3 to M5.
set options {}
foreach layer {M1 M2 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Shape Types/Pins} false]

# The viewer fails on a relative path with only a warning.
set image [file normalize $::env(IMAGE)]
file delete $image
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
save_image -width $width {*}$options $image
if {![file exists $image]} {
  error "no image written to $image"
}
