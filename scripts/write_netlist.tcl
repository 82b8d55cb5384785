read_db $::env(ODB)

# Taps, fill and decaps have no signal pins and no place in a logic netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp \
      [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VERILOG)
