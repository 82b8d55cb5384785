source [file join [file dirname [info script]] .. flow common load.tcl]
source [file join flow $level settings.tcl]

# ONE CORNER
# Each view is written in a session with its own corner alone. With several corners loaded,
# the fast view took the slow clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
if {![info exists view_corners]} {
  set view_corners {SS TT FF}
}
if {$corner ni $view_corners} {
  error "no view corner $corner, expected one of $view_corners"
}
if {[dict exists $liberty_files $corner]} {
  set libraries [dict get $liberty_files $corner]
} else {
  # The platform names its corners alike, and the SRAMs have their typical view only.
  set libraries [lmap file [dict get $liberty_files $setup_corner] { string map [list _${setup_corner}_ _${corner}_] $file }]
}
foreach lib $libraries {
  read_liberty $lib
}

# A level that holds hardened partitions reads their view of the same corner.
if {[info exists partition_lef]} {
  read_liberty [file join [file dirname $partition_lef] prs_partition_[string tolower $corner].lib]
}
set odb_file [file join $build_dir 6_final.odb]
read_db $odb_file

# PARASITICS
set view_name ${level}_[string tolower $corner]
set views_dir $::env(VIEWS_DIR)
set parasitics_dir $::env(PARASITICS_DIR)
file mkdir $views_dir $parasitics_dir
set spef_file [file join $parasitics_dir $view_name.spef]
extract_routed $rc_rules
write_spef $spef_file
read_spef $spef_file

# CONSTRAINTS
# The view is timed from the functional constraints less their set_driving_cell lines,
# because the top's own drivers stand in the place of a port's driving cell, and a view can
# count that cell into every arc. VIEWS_SDC names other constraints, such as a bad case.
if {[info exists ::env(VIEWS_SDC)]} {
  set sdc_file $::env(VIEWS_SDC)
}
set sdc_channel [open $sdc_file]
set kept {}
set continued 0
foreach line [split [read $sdc_channel] \n] {
  if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
    set continued [regexp {\\$} $line]
    continue
  }
  lappend kept $line
}
close $sdc_channel
set view_sdc_channel [file tempfile view_sdc ${view_name}.sdc]
puts $view_sdc_channel [join $kept \n]
close $view_sdc_channel

# Budgets count from this corner's own mean clock arrival, which needs the parasitics, and a
# load that the constraints set is timed right only once they are read again.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $view_sdc
read_spef $spef_file
file delete $view_sdc

# A driving cell that reaches the ports by another way than such a line stops the view.
set written_channel [file tempfile written_sdc ${view_name}_written.sdc]
close $written_channel
write_sdc $written_sdc
set written [open $written_sdc]
set drivers [lsearch -all -inline -regexp [split [read $written] \n] {^\s*set_(driving_cell|drive)\M}]
close $written
file delete $written_sdc
if {[llength $drivers]} {
  error "$sdc_file still sets port drivers for the view ([llength $drivers] lines): [lindex $drivers 0]"
}

# VIEWS
# The partition's finish stage writes its abstract, which the top's stages read, so an
# abstract is written only where it is missing or older than the layout.
set lef_file [file join $views_dir $level.lef]
if {![file exists $lef_file] || [file mtime $lef_file] < [file mtime $odb_file]} {
  write_abstract_lef -bloat_occupied_layers $lef_file
}
# The view is written beside its place and takes its name once its checks below pass.
set lib_file [file join $views_dir $view_name.lib]
file delete $lib_file
write_timing_model -library_name $view_name -cell_name $level $lib_file.new

# SCAN INPUT CHECKS
# The level above reads this one view in both of its modes, so each scan input keeps its
# setup and hold checks, which its shift mode needs.
set lib_channel [open $lib_file.new]
set lib_text [read $lib_channel]
close $lib_channel
set scan_pins 0
set missing {}
foreach start [regexp -all -indices -inline {pin\("scan_in\[[0-9]+\]"\)} $lib_text] {
  set from [lindex $start 0]
  set rest [string range $lib_text [expr {[lindex $start 1] + 1}] end]
  if {[regexp -indices {\n\s*(pin|bus)\(} $rest next]} {
    set rest [string range $rest 0 [lindex $next 0]]
  }
  regexp {pin\("([^"]+)"\)} [string range $lib_text $from [lindex $start 1]] -> pin
  incr scan_pins
  foreach check {setup_rising hold_rising} {
    if {![regexp "timing_type : $check;" $rest]} {
      lappend missing "$pin $check"
    }
  }
}
if {[llength [get_ports -quiet scan_in*]] != $scan_pins} {
  error "$lib_file has $scan_pins scan input pins, the layout [llength [get_ports -quiet scan_in*]]"
}
if {[llength $missing]} {
  error "$lib_file lacks [llength $missing] checks at scan inputs, such as [lindex $missing 0]"
}
file rename -force $lib_file.new $lib_file
puts "View $view_name: setup and hold checks at all $scan_pins scan inputs"
