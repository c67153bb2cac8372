# LEGALIZER REACH
# The channels between the partitions are blocked after global placement, and
# the clock ports and the north ports stand at their ends, so the clock root's
# wire buffers and the ports' hold buffers are first put inside them, up to
# 118 um from a legal site. Every later legalization at the top gets the
# placement stage's reach, so that they move out to the spine edge.

# PORT CELLS
# Each north and south port's only cell stands at the spine edge under its
# pin (flow/top_port_buffers.tcl). Legalization after repair pushed nine of
# them 5 to 7 um into the spine in the twelfth build, where repair had added
# cells near the edge. They are held while the legalizer runs, so that the
# other cells move. A port cell that repair widened can then overlap a held
# neighbour, so where the placement check then fails, a second pass runs with
# them free and moves only such cells.
proc ::atc_port_cells {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$bterm getBBox]
    if {[$pin yMax] < [$die yMax] && [$pin yMin] > [$die yMin]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

if {[info commands ::atc_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::atc_stock_detailed_placement
  proc ::detailed_placement {args} {
    set reach [list $::env(ATC_LEGALIZER_REACH) $::env(ATC_LEGALIZER_REACH)]
    set held [::atc_port_cells]
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
    set status [catch {::atc_stock_detailed_placement -max_displacement $reach {*}$args} message options]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$status} {
      return -options $options $message
    }
    if {[catch {check_placement} message]} {
      utl::info FLW 105 "legalizer: placement check failed after the held pass, second pass with the port cells free"
      ::atc_stock_detailed_placement -max_displacement $reach {*}$args
    }
  }
}
