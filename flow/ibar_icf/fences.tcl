# Channel register fences, after global placement (ICF_FENCES_TCL, sourced by
# post_global_place.tcl). The channel registers of u_partition0 stand in ch01 and
# those of u_partition1, with the upper broadcast copy, in ch12, each in a fence
# along the middle of its channel, so that their partition's ports see the short
# wires that the port budget assumes. The global placer of this OpenROAD fails on
# fences (GPL-0304, run top-place-8), so they are made after it, and detailed
# placement moves the members in and every other cell out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round(0.27 * $dbu)}]

foreach index {0 1 2 3} {
  set part_box($index) [[$block findInst u_partition$index] getBBox]
}

# channel registers by query: a flop (through inverters and buffers) at the pins
# of u_partition0 or u_partition1 and of no lower partition
proc icf_pass_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match INV* $name] || [string match BUF* $name]}]
}

proc icf_register_drivers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [icf_pass_through $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[icf_register_drivers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc icf_register_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [icf_pass_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[icf_register_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set touched [dict create]
set pin_xs [dict create]
# The survivor outputs of every partition pass two register stages: the
# channel register at the pins, fenced here like the others, and the survivor
# return register beside the group's survivor buffer (Specification, Hit
# latency). Fed straight from a channel register, the buffer of group 0 stood
# split between the band and the region under the notch, 200 um apart, and the
# path through it missed setup (runs top-route-11 and top-place-9). With the
# return stage each buffer is placed whole; mapped onto its batch group after
# global placement as well, placement repair started 133 ps worse (run
# top-place-10).
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_partition$index] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set registers [icf_register_drivers $net 2]
    } else {
      set registers [icf_register_loads $net 2]
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    foreach inst $registers {
      dict lappend touched [$inst getName] $index
      if {$ok} {
        dict lappend pin_xs [$inst getName] $pin_x
      }
    }
  }
}

set members(ch01) {}
set members(ch12) {}
dict for {name indices} $touched {
  if {2 in $indices || 3 in $indices} {
    continue
  }
  if {1 in $indices} {
    lappend members(ch12) $name
  } else {
    lappend members(ch01) $name
  }
}

# The inverters and buffers beside each register go with it: the flops have only
# QN, and an output inverter left in the band took a second crossing of
# u_partition2 for each broadcast bit (1,580 nets crossed it in run top-place-8
# instead of about 900). On the data side only a cell that drives this register
# alone goes along, and on the output side only one that drives partition pins
# alone, since the band logic after a register pulled its wires into ch12 (run
# top-route-5).
# An output inverter or buffer goes along only when it drives partition pins
# alone, directly or through buffers that do. Timing-driven global placement
# keeps the buffers that it inserts, and one such buffer behind each output
# inverter of the upper broadcast copy left 432 of its 448 inverters in the band
# at the last one's place: each candidate bit to u_partition0 and u_partition1
# then crossed u_partition2 twice, and global route ended with 16,158
# overflowing gcells, 11,553 of them over u_partition2 (run top-route-10).
proc icf_feeds_partition {cell {depth 2}} {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        incr loads
      } elseif {$depth > 0 && [string match BUF* [[$inst getMaster] getName]]
                && [icf_feeds_partition $inst [expr {$depth - 1}]]} {
        incr loads
      } else {
        return 0
      }
    }
    return [expr {$loads > 0}]
  }
  return 0
}

# the buffers between such a cell and the partition pins, which go along too
proc icf_partition_buffers {cell {depth 2}} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName] {*}[icf_partition_buffers $inst [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc icf_neighbours {inst depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[$other isOutputSignal] && [icf_pass_through $cell]} {
          lappend found [$cell getName] {*}[icf_neighbours $cell [expr {$depth - 1}]]
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[$other isInputSignal] && ![[$cell getMaster] isBlock] && [icf_pass_through $cell]
            && [icf_feeds_partition $cell]} {
          lappend found [$cell getName] {*}[icf_partition_buffers $cell]
        }
      }
    }
  }
  return $found
}

# Each register stands under the partition pins that it serves (the mean x of
# those pins), and its inverters and buffers beside it. Clamped from where the
# global placer left them, the channel registers of u_partition1 crowded the
# 17 um of ch12 next to the east channel (about 330 cells), and global route
# overflowed there on the horizontal layers (run top-route-7).
set target_x [dict create]
dict for {name xs} $pin_xs {
  dict set target_x $name [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
}
foreach channel {ch01 ch12} {
  set registers $members($channel)
  foreach name $registers {
    foreach neighbour [icf_neighbours [$block findInst $name] 2] {
      if {![dict exists $touched $neighbour]} {
        dict set touched $neighbour {}
        lappend members($channel) $neighbour
        if {[dict exists $target_x $name]} {
          dict set target_x $neighbour [dict get $target_x $name]
        }
      }
    }
  }
}

# fence along the middle of a channel
proc icf_channel_fence {block name x0 y0 x1 y1 height members target_x} {
  set middle [expr {($y0 + $y1) / 2}]
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set bottom [expr {$middle - ($height / $row / 2) * $row}]
  set bottom [expr {$y0 + (($bottom - $y0) / $row) * $row}]
  set top [expr {$bottom + $height}]
  # the partitions stand on the M5 track grid, the rows' sites on another
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set origin [[$block getCoreArea] xMin]
  set x0 [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
  set x1 [expr {$origin + (($x1 - $origin) / $site) * $site}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $bottom $x1 $top
  set group [odb::dbGroup_create $region $name]
  # Members go to their target x, or from outside the fence to its nearest
  # point, since detailed placement searches only about 27 um for a legal site.
  foreach member $members {
    set inst [$block findInst $member]
    $group addInst $inst
    lassign [$inst getLocation] x y
    if {[dict exists $target_x $member]} {
      set x [expr {[dict get $target_x $member] - [[$inst getMaster] getWidth] / 2}]
      set y [expr {$bottom + ($height / $row / 2) * $row}]
    }
    set cell_width [[$inst getMaster] getWidth]
    set cell_height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, $x0), $x1 - $cell_width)}]
    set y [expr {min(max($y, $bottom), $top - $cell_height)}]
    $inst setLocation $x $y
  }
  utl::info FLW 940 [format "regions: %s holds %d registers and their inverters and buffers in %.2f x %.2f um" $name [llength $members] \
    [expr {($x1 - $x0) / double([$block getDbUnitsPerMicron])}] [expr {$height / double([$block getDbUnitsPerMicron])}]]
}

# ch01 holds about 200 registers, ch12 about 650 (448 of them the broadcast copy)
icf_channel_fence $block ch01 [$part_box(0) xMin] [$part_box(1) yMax] [$part_box(0) xMax] [$part_box(0) yMin] [expr {16 * $row}] $members(ch01) $target_x
icf_channel_fence $block ch12 [$part_box(1) xMin] [$part_box(2) yMax] [$part_box(1) xMax] [$part_box(1) yMin] [expr {20 * $row}] $members(ch12) $target_x


# anchors from pre_global_place.tcl are placed again
set released 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getPlacementStatus] eq "FIRM"
      && [regexp {^(return_(valid|ray|instance)_q\[|u_apb_regs/(age_limit|age_toggle_seen|age_loaded|u_age_sync/))} $name]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 955 "anchors: $released registers released"

# Cells that global placement leaves inside a blockage, a partition or the notch,
# and cells of the band's units above the band, go to the middle of the cells
# that they connect to, or of their own unit. Left
# there, the legaliser moved them up to 114 um, to the nearest free row, and a
# slot's age counter with its bits split between the band and the east channel
# missed setup by 616 ps (run top-place-13).
proc icf_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc icf_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach index {0 1 2 3} {
  lappend boxes [list [$part_box($index) xMin] [$part_box($index) yMin] [$part_box($index) xMax] [$part_box($index) yMax]]
}

# The band's own units count as strays above the band as well, and so do the
# placer's buffers there that serve only them. Such buffers in the open strip
# under the notch drew a survivor buffer's read index back to it (run
# top-place-14).
proc icf_band_unit {name} {
  return [regexp {^(g_group|g_bank|u_batch_readout|u_input_stage|u_broadcast_lower)} $name]
}

proc icf_band_buffer {inst} {
  if {[string first / [$inst getName]] >= 0 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set band 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      set name [$cell getName]
      if {[icf_band_unit $name]} {
        set band 1
      } elseif {[string first / $name] >= 0 || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        return 0
      }
    }
  }
  return $band
}

set band_top [$part_box(2) yMin]
set strays {}
set stray_names [dict create]
set unit_xs [dict create]
set unit_ys [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set centre_y [expr {$y + [$master getHeight] / 2}]
  if {[icf_in_boxes [expr {$x + [$master getWidth] / 2}] $centre_y $boxes]
      || ($centre_y > $band_top && ([icf_band_unit $name] || [icf_band_buffer $inst]))} {
    lappend strays $inst
    dict set stray_names $name 1
  } else {
    while {[set cut [string last / $name]] > 0} {
      set name [string range $name 0 [expr {$cut - 1}]]
      dict lappend unit_xs $name $x
      dict lappend unit_ys $name $y
    }
  }
}

# chains of placer buffers inside a blockage need a second pass
set moved 0
set pending $strays
for {set pass 0} {$pass < 3 && [llength $pending] > 0} {incr pass} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    set in_band [expr {[icf_band_unit [$inst getName]] || [icf_band_buffer $inst]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && ![dict exists $stray_names [$cell getName]] && ![[$cell getMaster] isBlock]} {
          lassign [$cell getLocation] x y
          if {!$in_band || $y < $band_top} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    # else the nearest enclosing unit with cells outside the blockages
    set unit [$inst getName]
    while {[llength $xs] == 0 && [set cut [string last / $unit]] > 0} {
      set unit [string range $unit 0 [expr {$cut - 1}]]
      if {[dict exists $unit_xs $unit]} {
        set xs [dict get $unit_xs $unit]
        set ys [dict get $unit_ys $unit]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    # a small spread, so that the legaliser does not stack them
    set offset_x [expr {(($moved * 7) % 21 - 10) * $row}]
    set offset_y [expr {(($moved * 3) % 11 - 5) * $row}]
    $inst setLocation [expr {[icf_median $xs] + $offset_x}] [expr {[icf_median $ys] + $offset_y}]
    dict unset stray_names [$inst getName]
    incr moved
  }
  set pending $waiting
}
set left [llength $pending]
utl::info FLW 956 "regions: $moved cells moved out of blockages, partitions and the notch, $left left"
