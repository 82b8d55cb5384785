source [file join [file dirname [info script]] platform.tcl]

# RUN SETTINGS
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set netlist [file join $build_dir synth netlist.v]
set sdc_file [file join constraints $level.func.sdc]

# DESIGN LOADING
proc read_libraries {} {
  foreach lib [dict get $::liberty_files $::setup_corner] {
    read_liberty $lib
  }
}

proc open_netlist {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::sram_lefs] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::netlist
  link_design $::level
}

proc open_stage {stage} {
  read_libraries
  read_db [file join $::build_dir $stage.odb]
}

proc apply_constraints {} {
  read_sdc $::sdc_file
  source $::wire_rc_tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

proc report_file {name} {
  set folder [file join $::build_dir reports]
  file mkdir $folder
  file join $folder $name
}
