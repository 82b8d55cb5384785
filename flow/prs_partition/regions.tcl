# CONTEXT WINDOW DRIVERS
# Buffers and gates that the placer or a repair adds ahead of a window's cells want to stand
# among them, and a fence that excludes them stacks them along its edges, where they made the
# hottest rows of the partition. A cell joins a window's group when most of the cells that
# its outputs drive are in that group, and the passes follow a buffer tree up to its root.
proc adopt_window_drivers {passes} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set group_of {}
    foreach group [$block getGroups] {
      if {![string match context_* [$group getName]]} continue
      foreach inst [$group getInsts] {
        dict set group_of [$inst getName] $group
      }
    }
    set adopted 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$inst getGroup] ne "NULL"
          || [$inst isFixed]} continue
      set votes {}
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          incr loads
          set name [[$load getInst] getName]
          if {[dict exists $group_of $name]} {
            dict incr votes [[dict get $group_of $name] getName]
          }
        }
      }
      dict for {name count} $votes {
        if {2 * $count > $loads} {
          [$block findGroup $name] addInst $inst
          incr adopted
        }
      }
    }
    incr added $adopted
    if {$adopted == 0} break
  }
  return $added
}
