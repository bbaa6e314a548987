# Anchors for global placement (PRE_GLOBAL_PLACE_TCL). The survivor return
# registers of each group stand fixed over the middle of its two banks, and the
# core-side age limit registers over the middle of the band, until fences.tcl
# releases them after global placement.
#
# A survivor buffer hangs between its return registers and its batch group with
# about as many wires on either side, so left free the placer put it next to
# the channel registers: under the notch for group 1, under u_partition2 for
# group 2, 100 um from its batch group (runs top-place-12 and top-place-13). The
# age limit fans out to every group's limit register, and the batch slot state
# followed those registers towards the APB slave.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(0.27 * $dbu)}]
set anchor_y [expr {round($::env(ICF_ANCHOR_Y) * $dbu)}]

proc icf_anchor {cells centre_x bottom row} {
  set index 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$centre_x + (($index % 8) - 4) * 2 * $width}] [expr {$bottom + ($index / 8) * $row}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# survivor return registers by group
foreach group {0 1 2 3} {
  set left [[$block findInst "g_bank\\\[[expr {2 * $group}]\\\].u_bank/u_regfile"] getBBox]
  set right [[$block findInst "g_bank\\\[[expr {2 * $group + 1}]\\\].u_bank/u_regfile"] getBBox]
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^return_(valid|ray|instance)_q\\\\\\\[$group\\\\\\\]" [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 951 "anchors: no survivor return registers of group $group"
  }
  icf_anchor $registers [expr {([$left xMin] + [$right xMax]) / 2}] $anchor_y $row
  utl::info FLW 952 "anchors: [llength $registers] survivor return registers of group $group"
}

# core-side age limit
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs/(age_limit|age_toggle_seen|age_loaded|u_age_sync/)} [string map {\\ {}} [$inst getName]]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 953 "anchors: no age limit registers"
}
set core [$block getCoreArea]
icf_anchor $registers [expr {([$core xMin] + [$core xMax]) / 2}] [expr {round($::env(ICF_AGE_ANCHOR_Y) * $dbu)}] $row
utl::info FLW 954 "anchors: [llength $registers] age limit registers"
