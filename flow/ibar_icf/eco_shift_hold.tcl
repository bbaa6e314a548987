# Hold in shift mode on the routed top, at one corner in a session of its own,
# ahead of the routed ECO (flow/eco.tcl), which reads the functional constraint
# only. After the route the scan inputs into the partitions missed hold in shift
# by up to 161.7 ps at SS and the partition scan outputs by 97.0 ps (run
# top-route-18), with over 1 ns of setup in every mode. repair_timing on the
# routed database routed each new cell's nets globally over the whole top, about
# a minute a cell, so delay cells are inserted here by hand: one at a time in
# front of each missing partition pin or scan output port until it meets the
# margin. Their nets lose their wires for the ECO to route.
#
# Environment: ICF_SHIFT_HOLD_VARS (vars.tcl), ICF_SHIFT_HOLD_ODB (read and written
# again), ICF_SHIFT_HOLD_SDC, ICF_SHIFT_HOLD_CORNER (slow or fast),
# ICF_SHIFT_HOLD_SPEF, ICF_SHIFT_HOLD_MARGIN (ps), ICF_SHIFT_HOLD_CELL.

source $::env(ICF_SHIFT_HOLD_VARS)
source $::env(ICF_ROOT)/flow/read_liberty_icg.tcl
set corner $::env(ICF_SHIFT_HOLD_CORNER)
read_liberty_icg [file join [file dirname $::env(ICF_SHIFT_HOLD_ODB)] liberty_$corner] \
  $::env([string toupper $corner]_LIB_FILES)
read_db $::env(ICF_SHIFT_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ICF_SHIFT_HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ICF_SHIFT_HOLD_SPEF)

set block [ord::get_db_block]
# the margin in the constraint's time unit (ps on this kit)
set margin [expr {$::env(ICF_SHIFT_HOLD_MARGIN) * 1e-12 / [sta::time_ui_sta 1.0]}]
set cell $::env(ICF_SHIFT_HOLD_CELL)
set prefix hold_shift_$corner
utl::info FLW 990 "shift hold: [file tail $::env(ICF_SHIFT_HOLD_SDC)] at $corner"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

proc icf_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# partition pins take the cell in front of them, an output port at the port,
# so that the long wire keeps its driver (at the driver, an HB4 drove the wire
# to scan_out[6] at a 602 ps slew, run top-eco-2)
set inserted 0
set skipped {}
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        dict set skipped $name "no driver"
        continue
      }
      set box [$port getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    } else {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        dict set skipped $name "not a partition pin"
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $cell \
        -location [icf_pin_location $iterm] -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    }
    incr inserted
    incr changed
  }
  utl::info FLW 991 "shift hold: pass $pass, $changed cells"
  if {$changed == 0} {
    break
  }
}
dict for {name reason} $skipped {
  utl::warn FLW 992 "shift hold: $name left under the margin ($reason)"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set unrouted {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set unrouted [$net getName] $net
    }
  }
}
dict for {name net} $unrouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 993 "shift hold: $inserted cells at $corner, [dict size $unrouted] nets lose their wires"

report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
write_db $::env(ICF_SHIFT_HOLD_ODB)
