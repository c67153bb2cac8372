# PORT CELLS AT THE SPINE EDGE
# A north or south port wire crosses its partition on M7, where no cell can
# stand, so the first cell on the port net is moved to the spine's edge under
# its own pin. The straight M7 run is then the shortest route. Global
# placement had left these cells where the timing pull put them, up to 20 um
# along the spine from their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [expr {round(0.054 * $dbu)}]
set edge_rows 6

set core [$block getCoreArea]
set macros {}
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros $box
  if {[$box yMax] == [$core yMax]} {
    lappend edges [$box yMin]
  } elseif {[$box yMin] == [$core yMin]} {
    lappend edges [$box yMax]
  }
}
set band [expr {round(3.0 * $dbu)}]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Fixed cells near the spine edges (taps, root gates) are kept clear.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach edge $edges {
    if {abs([$box yMin] - $edge) < $band} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}

proc atc_overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      return 1
    }
  }
  return 0
}

set moved 0
set skipped 0
set in_channel 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin yMax] >= [$die yMax]} {
    set side north
  } elseif {[$pin yMin] <= [$die yMin]} {
    set side south
  } else {
    continue
  }

  # Clock and reset trees have many loads and are left to their own steps.
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    incr skipped
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

  # The spine edge is the far side of the partition under the pin.
  set edge ""
  foreach box $macros {
    if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax]} {
      if {$side eq "north" && [$box yMax] == [$core yMax]} {
        set edge [$box yMin]
      } elseif {$side eq "south" && [$box yMin] == [$core yMin]} {
        set edge [$box yMax]
      }
    }
  }
  # The clocks and resets enter in the lower channel, with the clock trunks,
  # and keep their cells where placement put them. A pin between two
  # partitions of its row is such a pin, any other pin without a partition
  # under it is an error.
  if {$edge eq ""} {
    set row_low ""
    set row_high ""
    foreach box $macros {
      if {($side eq "north" && [$box yMax] == [$core yMax]) || ($side eq "south" && [$box yMin] == [$core yMin])} {
        if {[$box xMax] <= $pin_x && ($row_low eq "" || [$box xMax] > $row_low)} {
          set row_low [$box xMax]
        }
        if {[$box xMin] >= $pin_x && ($row_high eq "" || [$box xMin] < $row_high)} {
          set row_high [$box xMin]
        }
      }
    }
    if {$row_low ne "" && $row_high ne ""} {
      incr in_channel
      continue
    }
    utl::error FLW 100 "port cells: no partition under [$bterm getName]"
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
      continue
    }
    if {$side eq "south" && [$box yMin] >= $edge} {
      lappend rows [list [expr {[$box yMin] - $edge}] $row]
    } elseif {$side eq "north" && [$box yMax] <= $edge} {
      lappend rows [list [expr {$edge - [$box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$edge_rows - 1}]]

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set placed 0
  set steps 0
  for {set step 1} {$step <= 100} {incr step} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    foreach entry $rows {
      set row [lindex $entry 1]
      set origin [lindex [$row getOrigin] 0]
      set y [[$row getBBox] yMin]
      set x [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site)) * $site + $step * $site}]
      if {[atc_overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] [concat $taken $fences]]} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set placed 1
      break
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 101 "port cells: no free site under [$bterm getName]"
  }

  # No repeater can stand over a partition, so repair keeps off the port net
  # and buffers the far side of the cell instead.
  $net setDoNotTouch 1
  incr moved
}
utl::info FLW 102 "port cells: $moved moved to the spine edge under their pins, $skipped multi-load port nets and $in_channel channel pins left"
