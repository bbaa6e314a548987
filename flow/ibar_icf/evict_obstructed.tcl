# A legalisation that fails on cells inside an obstruction is run again once,
# after those cells have been moved to the obstruction's nearest edge.
#
# Global placement lets cells spill into the partitions, the banks and the
# notch, and the legaliser takes nearly all of them out. repair_design places
# the repeaters of a long wire on the straight line between its pins, and a net
# from the L1 unit under the notch to the channel registers in ch01 runs over
# the notch: in run top-route-17 the legaliser found no site for wire22949, a
# BUFx16f 26 um inside the notch, and detailed placement stopped (DPL-0036). The
# wires cannot cross the notch, which is blocked on every layer, so its edge is
# where such a repeater belongs.
#
# Obstructions are the notch (the hard blockage in the die's north-east corner)
# and every block instance (partitions and banks). After a failed legalisation,
# a movable cell whose centre still lies in one is moved to the nearest point
# beside it that lies in the core and in no obstruction, and the legaliser runs
# again; when it succeeds the first time, nothing is moved. Sourced as the
# PRE_DETAIL_PLACE_TCL and PRE_REPAIR_TIMING_POST_PLACE_TCL hooks, where it wraps
# detailed_placement, which both steps call.

proc icf_obstructions {block} {
  set boxes {}
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMax] == [$die xMax] && [$b yMax] == [$die yMax]} {
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return $boxes
}

proc icf_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc icf_evict_obstructed {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [icf_obstructions $block]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set b [$inst getBBox]
    set w [expr {[$b xMax] - [$b xMin]}]
    set h [expr {[$b yMax] - [$b yMin]}]
    set cx [expr {([$b xMin] + [$b xMax]) / 2}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {!($cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1)} {
        continue
      }
      # the four points beside the obstruction, nearest first
      set candidates [list \
        [list [expr {$cx - $x0 + $w}] [expr {$x0 - $w}] [$b yMin]] \
        [list [expr {$x1 - $cx + $w}] $x1 [$b yMin]] \
        [list [expr {$cy - $y0 + $h}] [$b xMin] [expr {$y0 - $h}]] \
        [list [expr {$y1 - $cy + $h}] [$b xMin] $y1]]
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        set ncx [expr {$x + $w / 2}]
        set ncy [expr {$y + $h / 2}]
        if {$x < [$core xMin] || $y < [$core yMin] || $x + $w > [$core xMax] || $y + $h > [$core yMax]} {
          continue
        }
        if {[icf_inside $ncx $ncy $boxes]} {
          continue
        }
        $inst setLocation $x $y
        incr moved
        set farthest [expr {max($farthest, $distance)}]
        break
      }
      break
    }
  }
  set unit [[$block getTech] getDbUnitsPerMicron]
  utl::info FLW 990 [format "obstructed cells: %d moved beside their obstruction, farthest %.1f um" \
    $moved [expr {$farthest / double($unit)}]]
}

if {[info commands ::icf_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::icf_detailed_placement_stock
  proc ::detailed_placement {args} {
    if {![catch {::icf_detailed_placement_stock {*}$args} message]} {
      return
    }
    utl::warn FLW 991 "detailed placement failed ($message); moving the cells left in obstructions and legalising again"
    icf_evict_obstructed
    ::icf_detailed_placement_stock {*}$args
  }
}
