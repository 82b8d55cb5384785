# CLOCK TREE OPTIONS OF THE ROUTER'S OWN
# Release 1.2's partition builds its tree with a slew aim of 50 ps at the register clock
# pins. On one placement the default aim gave 556 tree buffers and an aim of 50 ps 412, and
# the registers' mean clock arrival at SS came to 375 ps, against 411 in an earlier layout
# with the default. Without this file the tree takes the libraries' slew limits.
proc tree_options {} {
  return {-max_slew 50}
}
