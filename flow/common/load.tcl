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

# EXTRACTION
# The extractor takes via resistance from the database, where the technology LEF leaves it
# at zero, so each cut layer first gets the platform's figure (given there in kilohms). V9
# has none and takes that of V8. Without these, slews on long wires read 0.21 ns where the
# sign-off's extraction gave 0.36 ns.
proc cut_resistances {} {
  set ohms {}
  set file [open $::wire_rc_tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
      dict set ohms $layer [expr {$value * 1000.0}]
    }
  }
  close $file
  if {![dict exists $ohms V8]} {
    error "no via resistances in $::wire_rc_tcl"
  }
  if {![dict exists $ohms V9]} {
    dict set ohms V9 [dict get $ohms V8]
  }
  return $ohms
}

proc set_cut_resistances {} {
  dict for {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc extract_routed {rules} {
  set_cut_resistances
  extract_parasitics -ext_model_file $rules
}

# ECO
# Masters, places and pin connections of every instance, to tell which nets an edit touched
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set state pin:[$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $state
}

proc unroute {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
