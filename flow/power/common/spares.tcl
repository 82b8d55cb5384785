# SPARE CELLS
# Groups of unused cells on a grid over the level's logic, for later metal-only changes. A
# group's combinational inputs hang on its own tie cell and their outputs stay open. Its
# flops have D on the tie, the clock on the free root net, which the tree then serves from a
# nearby ungated leaf, and the scan enable, and the stitcher takes them into a chain.

# A level may choose its own group in its settings.
if {![info exists spare_cells]} {
  set spare_cells {
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2 NOR2x1_ASAP7_75t_R 1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
  }
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# The free point nearest to (x, y) in the core, searched outward in rings of 1 um up to 40 um
proc spare_free_point {x y keepouts core} {
  lassign $core cx1 cy1 cx2 cy2
  for {set ring 0} {$ring <= 40} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set px [expr {min(max($x + $dx, $cx1 + $::spare_edge + 3.0 / $::spare_rows),
          $cx2 - $::spare_edge - 3.0 / $::spare_rows)}]
        set py [expr {min(max($y + $dy, $cy1 + $::spare_edge), $cy2 - $::spare_edge)}]
        # A group stands in spare_rows rows, centred on the point.
        set half [expr {3.0 / $::spare_rows}]
        if {![spare_inside [expr {$px - $half}] [expr {$py - 0.15 * $::spare_rows}] $keepouts]
            && ![spare_inside $px $py $keepouts]
            && ![spare_inside [expr {$px + $half}] [expr {$py + 0.15 * $::spare_rows}] $keepouts]} {
          return [list $px $py]
        }
      }
    }
  }
  return ""
}

# Group centres: the grid points that fall on free rows near logic, then, while a cell lies
# farther than the radius from every centre, the free point near it that brings the most
# such cells within the radius.
proc spare_centres {pitch radius keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
    expr {double($value) / $dbu}
  }]
  lassign $core cx1 cy1 cx2 cy2

  # Cells in bins of 10 um
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell_x($count) $x
    set cell_y($count) $y
    lappend bins([expr {int($x / 10)}],[expr {int($y / 10)}]) $count
    incr count
  }
  set reach [expr {int(ceil($radius / 10.0))}]

  # The uncovered cells within the radius of a point
  proc near_cells {x y} {
    upvar bins bins cell_x cell_x cell_y cell_y covered covered radius radius reach reach
    set found {}
    set bin_x [expr {int($x / 10)}]
    set bin_y [expr {int($y / 10)}]
    for {set i [expr {$bin_x - $reach}]} {$i <= $bin_x + $reach} {incr i} {
      for {set j [expr {$bin_y - $reach}]} {$j <= $bin_y + $reach} {incr j} {
        if {![info exists bins($i,$j)]} continue
        foreach cell $bins($i,$j) {
          if {![info exists covered($cell)] && hypot($cell_x($cell) - $x, $cell_y($cell) - $y) <= $radius} {
            lappend found $cell
          }
        }
      }
    }
    return $found
  }

  set centres {}
  for {set grid_x [expr {$cx1 + $pitch / 2.0}]} {$grid_x < $cx2} {set grid_x [expr {$grid_x + $pitch}]} {
    for {set grid_y [expr {$cy1 + $pitch / 2.0}]} {$grid_y < $cy2} {set grid_y [expr {$grid_y + $pitch}]} {
      set point [spare_free_point $grid_x $grid_y $keepouts $core]
      if {$point eq ""} continue
      lassign $point x y
      if {hypot($x - $grid_x, $y - $grid_y) > $pitch / 4.0} continue
      set near [near_cells $x $y]
      if {![llength $near]} continue
      lappend centres $point
      foreach cell $near {
        set covered($cell) 1
      }
    }
  }

  # Cells in order along x, so that each new centre stands ahead of the first cell it takes
  set order {}
  for {set cell 0} {$cell < $count} {incr cell} {
    lappend order [list $cell_x($cell) $cell_y($cell) $cell]
  }
  set ::spare_uncovered 0
  foreach entry [lsort -real -index 0 [lsort -real -index 1 $order]] {
    set cell [lindex $entry 2]
    if {[info exists covered($cell)]} continue
    set best ""
    set best_cells {}
    foreach step {0.0 0.5 0.8 0.95} {
      foreach angle {0 22.5 45 67.5 90 112.5 135 157.5 180 202.5 225 247.5 270 292.5 315 337.5} {
        if {$step == 0.0 && $angle > 0} continue
        set x [expr {$cell_x($cell) + $step * $radius * cos($angle * acos(-1) / 180.0)}]
        set y [expr {$cell_y($cell) + $step * $radius * sin($angle * acos(-1) / 180.0)}]
        set point [spare_free_point $x $y $keepouts $core]
        if {$point eq ""} continue
        set near [near_cells {*}$point]
        if {$cell ni $near} continue
        if {[llength $near] > [llength $best_cells]} {
          set best $point
          set best_cells $near
        }
      }
    }
    # Before legalization a cell may still stand over a block, to be moved out later.
    if {$best eq ""} {
      incr ::spare_uncovered
      set covered($cell) 1
      continue
    }
    lappend centres $best
    foreach near $best_cells {
      set covered($near) 1
    }
  }
  rename near_cells ""
  return $centres
}

proc add_spare_groups {pitch radius keepouts clock_net scan_enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spares {}
  set group 0
  # The enable may be held from repair here, which bars odb from joining pins to it too.
  set held [lmap net [list $clock_net $scan_enable_net] { $net isDoNotTouch }]
  foreach net [list $clock_net $scan_enable_net] {
    $net setDoNotTouch 0
  }
  foreach centre [spare_centres $pitch $radius $keepouts] {
    lassign $centre x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu / $row_height) * $row_height}]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_g${group}_tie]
    set tie_net [odb::dbNet_create $block spare_g${group}_tie_net]
    [$tie findITerm L] connect $tie_net
    $tie setPlacementStatus PLACED
    set members [list $tie]
    set rows $::spare_rows
    set row 0
    set width 0
    foreach {word master count} $::spare_cells {
      set width [expr {$width + $count * [[$db findMaster $master] getWidth]}]
    }
    set row_width [expr {$width / $rows + [[$tie getMaster] getWidth]}]
    set x [expr {$x - $row_width / 2}]
    set y [expr {$y - $row_height * ($rows / 2)}]
    $tie setLocation $x $y
    set offset [[$tie getMaster] getWidth]
    foreach {word master count} $::spare_cells {
      if {[[$db findMaster $master] isSequential] && $group % $::spare_flop_groups} continue
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_g${group}_${word}_$index]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable_net }
            SI { }
            default { $iterm connect $tie_net }
          }
        }
        if {$offset >= $row_width && $row < $rows - 1} {
          incr row
          set offset 0
        }
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        lappend members $inst
      }
    }
    lappend spares {*}$members
    incr group
  }
  foreach net [list $clock_net $scan_enable_net] state $held {
    $net setDoNotTouch $state
  }
  puts "Spare cells: $group groups, [llength $spares] cells with their ties, pitch $pitch um, radius $radius um,\
    $::spare_uncovered cells over blocks left to legalization"
  return $spares
}

# Spares that hold no register keep their cells through repair; flops stay free for the tree.
proc hold_spares {spares} {
  foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g*_tie_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
