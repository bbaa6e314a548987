# Geometry of the placed or globally routed top for the review figures of
# scripts/review_figures.py (floorplan review D11, D12, D14, D15, D16, E7): rows,
# blockages, fences with their members, instances, and the routing guides of
# signal nets and the power straps on M3, M5 and M7 that touch the east channel
# or u_partition2, all in um.
# Environment: CHECK_ODB (database), REVIEW_OUT (text file written).
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set out [open $::env(REVIEW_OUT) w]

proc um_box {box} {
  global unit
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

puts $out "die [um_box [$block getDieArea]]"
puts $out "core [um_box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row [um_box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getMaxDensity] [um_box [$blockage getBBox]]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [um_box $box]"
  }
}

# instances: kind, name, group (or -), placement status, box
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* $name] ? "memory" : "partition"}]
  } elseif {[string match TAP* $name]} {
    set kind tap
  } elseif {[string match FILL* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cell
  }
  set group [$inst getGroup]
  set group_name [expr {$group eq "NULL" || $group eq "" ? "-" : [$group getName]}]
  puts $out "inst $kind [$inst getName] $group_name [$inst getPlacementStatus] [um_box [$inst getBBox]]"
}

# routing guides near the east channel and over u_partition2
set windows {}
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_partition2"} {
    set b [$inst getBBox]
    lappend windows [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  if {[$inst getName] eq "u_partition3"} {
    set b3 [$inst getBBox]
  }
}
if {[info exists b3]} {
  set core [$block getCoreArea]
  lappend windows [list [expr {[$b3 xMin] - 13000}] [$b3 yMin] [$b3 xMin] [$core yMax]]
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    foreach w $windows {
      lassign $w x0 y0 x1 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        puts $out "guide [$net getName] [$net getSigType] [[$guide getLayer] getName] [um_box $b]"
        incr guides
        break
      }
    }
  }
}
puts $out "guides $guides"

# power straps on the vertical layers in the same windows, which take tracks
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[lsearch {M3 M5 M7} $layer] < 0} {
        continue
      }
      foreach w $windows {
        lassign $w x0 y0 x1 y1
        if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
          puts $out "strap [$net getName] $layer [um_box $wire]"
          break
        }
      }
    }
  }
}
close $out
