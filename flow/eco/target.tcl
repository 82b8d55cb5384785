# The ECO's target netlist: the new synthesized netlist with the scan flops of the release
# layout. Flops are swapped as the floorplan stage swaps them, and the chains keep the
# release layout's order. New flops stay out of the chains and trees here, and are joined to
# them once they are placed.
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]
source [file join [file dirname [info script]] chains.tcl]

set netlist $::env(ECO_NETLIST)
open_netlist
swap_scan_flops $scan_enable_port $inverter_master

# CHAINS OF THE RELEASE LAYOUT
set block [ord::get_db_block]
set chains [read_chains $::env(ECO_CHAINS)]
set chained {}
dict for {chain names} $chains {
  set net [port_net "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the new netlist has no flop $name of chain $chain"
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    dict set chained $name 1
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [free_output_port "scan_out\[$chain\]"]
}

# NEW FLOPS
set new_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend new_flops [$inst getName]
  }
}

# A new flop takes its clock and scan enable from a leaf of the release layout's trees once it
# is placed, so its pins stay open here rather than name the trees' roots.
foreach name $new_flops {
  foreach pin {CLK SE} {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}
set file [open $::env(ECO_NEW_FLOPS) w]
puts $file [join $new_flops \n]
close $file
puts "ECO target: [dict size $chained] flops in [dict size $chains] chains, [llength $new_flops] new flops"

write_verilog $::env(ECO_TARGET)
