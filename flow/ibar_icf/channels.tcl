# Channel use, after the macros are placed (POST_MACRO_PLACE_TCL). Soft blockages
# keep the channels free of logic in global placement, so that only the channel
# registers (fences.tcl), repeaters, clock buffers and hold buffers are legalised
# there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round(0.27 * $dbu)}]

foreach index {0 1 2 3} {
  set part_box($index) [[$block findInst u_partition$index] getBBox]
}

# ch01 and ch12 whole: global placement put band logic into open fence rows,
# whose wires then filled ch12 (run top-route-5)
foreach {upper lower} {0 1 1 2} {
  [odb::dbBlockage_create $block [$part_box($upper) xMin] [$part_box($lower) yMax] \
    [$part_box($upper) xMax] [$part_box($upper) yMin]] setSoft
}

# soft blockages: the east channel from the band's halo to the north edge, and the
# strip east of u_partition3
[odb::dbBlockage_create $block [$part_box(2) xMax] [$part_box(2) yMin] [$part_box(3) xMin] [$core yMax]] setSoft
[odb::dbBlockage_create $block [$part_box(3) xMax] [$part_box(3) yMin] [$core xMax] [$part_box(3) yMax]] setSoft

# the region under the notch except a strip along the notch's edge for the L1
# unit, the APB slave, the BIST sequencer and the shift clock generator: left
# open, it took the overflow of the band's east end, and group 3's survivor
# buffer and slot state stood there, 150 um from their banks (run top-place-13)
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_y [$box yMin]
  }
}
set strip [expr {round($::env(ICF_NOTCH_STRIP) * $dbu / $row) * $row}]
[odb::dbBlockage_create $block [$part_box(3) xMin] [$part_box(3) yMax] [$core xMax] [expr {$notch_y - $strip}]] setSoft

# the rows by the cand_* pins of the west edge, above the banks' keep-out, for
# the port's buffers and hold cells: group 0's survivor buffer stood there, the
# hold repair after the tree filled the corner to 96%, and detailed route
# stalled at 10,000 violations in it (run top-route-20)
set bank_top 0
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set keepout_bottom [expr {$bank_top + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepout_right [expr {[$core xMin] + round($::env(ICF_WEST_KEEPOUT) * $dbu)}]
[odb::dbBlockage_create $block [$core xMin] $keepout_bottom $keepout_right [$part_box(2) yMin]] setSoft

# routing keep-out ring around each partition on the top's layers below M7, so
# that top wires neither hug nor enter its obstructions. On the pin edge M5 is
# left open, since the pins are on M5 and are reached straight from the south.
set tech [[ord::get_db] getTech]
set ring [expr {round(0.3 * $dbu)}]
foreach index {0 1 2 3} {
  set b $part_box($index)
  # no cell under the ring, whose pins it would cover
  odb::dbBlockage_create $block [expr {max([$b xMin] - 2 * $row, [$core xMin])}] [expr {max([$b yMin] - 2 * $row, [$core yMin])}] \
    [expr {min([$b xMax] + 2 * $row, [$core xMax])}] [expr {min([$b yMax] + 2 * $row, [$core yMax])}]
  foreach layer_name {M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {[$b xMin] - $ring}] [$b yMin] [$b xMin] [$b yMax]
    odb::dbObstruction_create $block $layer [$b xMax] [$b yMin] [expr {[$b xMax] + $ring}] [$b yMax]
    odb::dbObstruction_create $block $layer [expr {[$b xMin] - $ring}] [$b yMax] [expr {[$b xMax] + $ring}] [expr {[$b yMax] + $ring}]
    if {$layer_name ne "M5"} {
      odb::dbObstruction_create $block $layer [expr {[$b xMin] - $ring}] [expr {[$b yMin] - $ring}] [expr {[$b xMax] + $ring}] [$b yMin]
    }
  }
}
