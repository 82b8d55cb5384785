# THRESHOLD RECOVERY
# Each LVT or SLVT cell off the clock, from the one with the most setup slack down, takes the
# RVT cell of the same footprint, and keeps it only where the worst path through it still
# meets the margin. Wires and places stay as they are.
proc cell_slack {inst} {
  set slack inf
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF"} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

proc raise_thresholds {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match clkbuf* [$inst getName]] || [string match ICG* $master]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor]} continue
    set cell [get_cells [$inst getName]]
    set slack [cell_slack $cell]
    if {$slack eq "inf" || $slack < $margin} continue
    lappend candidates [list $slack [$inst getName] $master ${base}_ASAP7_75t_R]
  }
  set raised 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master target
    set cell [get_cells $name]
    replace_cell $cell $target
    if {[cell_slack $cell] < $margin} {
      replace_cell $cell $master
      incr kept
    } else {
      incr raised
    }
  }
  list $raised $kept
}

# DRIVE RECOVERY
# Each cell off the clock, from the one with the most setup slack down, takes the next
# smaller drive of its function and threshold, as often as the worst path through it still
# meets the margin. The cells' places are legalized and their nets routed afterwards.
proc smaller_drives {} {
  set sizes {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use]} continue
    if {[regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> function size strong flavor]} {
      dict lappend sizes $function$strong/$flavor [list $size $name]
    }
  }
  set smaller {}
  dict for {family cells} $sizes {
    set previous ""
    foreach entry [lsort -integer -index 0 $cells] {
      lassign $entry size name
      if {$previous ne ""} {
        dict set smaller $name $previous
      }
      set previous $name
    }
  }
  return $smaller
}

proc reduce_drives {margin} {
  set block [ord::get_db_block]
  set smaller [smaller_drives]
  set reduced 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [string match clkbuf* [$inst getName]] || ![dict exists $smaller $master]} continue
      set slack [cell_slack [get_cells [$inst getName]]]
      if {$slack eq "inf" || $slack < $margin} continue
      lappend candidates [list $slack [$inst getName] $master]
    }
    set changed 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack name master
      set cell [get_cells $name]
      replace_cell $cell [dict get $smaller $master]
      if {[cell_slack $cell] < $margin} {
        replace_cell $cell $master
      } else {
        incr changed
      }
    }
    incr reduced $changed
    if {!$changed} break
  }
  return $reduced
}
