source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRIDS
# The core straps cross the SRAMs on M5 and drop onto their M4 supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $transition_master $action_master]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
