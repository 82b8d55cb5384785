source [file join [file dirname [info script]] .. flow common platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Rails, vias and port shapes hide the cells, so only the M5 straps stay in view.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/V3 Layers/V4 {Shape Types/Pins}} {
  lappend options -display_option [list $control false]
}

# The viewer fails on a relative path with only a warning.
set image [file normalize $::env(IMAGE)]
file delete $image
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
save_image -width $width {*}$options $image
if {![file exists $image]} {
  error "no image written to $image"
}
