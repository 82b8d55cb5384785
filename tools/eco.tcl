# FUNCTIONAL ECO
# The router's own netlist update pairs registers, macros and ports by name, proves which
# nets of the routed layout still carry the new netlist's signals, and adds only the gates
# that are missing. New cells get a place near their pins, not a legal one. Returns the
# number of nets whose pins changed.
proc take_netlist {top file} {
  update_netlist -top $top $file
}
