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
read_db [file join $build_dir 6_final.odb]

# CONSTRAINTS AND PARASITICS
# Without the port driving cell, which the top's own drivers replace, and with the port
# budgets counted from this corner's own mean clock arrival.
set spef_file [file join $build_dir 6_final.spef]
read_spef $spef_file
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $sdc_file
read_spef $spef_file

# VIEW
set view_name ${level}_[string tolower $corner]
set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir
if {![file exists [file join $abstract_dir $level.lef]]} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $level.lef]
}
write_timing_model -library_name $view_name -cell_name $level [file join $abstract_dir $view_name.lib]
