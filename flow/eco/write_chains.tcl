# The scan chains of the release layout, in shift order
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]
source [file join [file dirname [info script]] chains.tcl]

read_libraries
read_db [file join $build_dir 6_final.odb]
write_chains $scan_chain_count $::env(ECO_CHAINS)
