# Hold ECO on the routed top, sourced by flow/eco.tcl after its Vt swaps
# (ICF_ECO_ROUTE_TCL).
#
# After global route the flow's hold repair stopped at -88.6 ps on the channel
# registers of ch01 (miss_line_q[0][*], RSZ-0064), whose paths keep about 680 ps
# of setup slack (run top-route-9): it could use only BUFx2 there. Here hold is
# repaired again on the routed parasitics with the HB delay cells freed, as after
# the tree. Every cell that stands is locked, so only the new delay cells are
# legalised, and only the nets that they cut are routed again: incremental global
# route, then a detailed route bounded at ICF_ECO_DRT_ITERATIONS passes.
#
# Environment: ICF_HOLD_DELAY_CELLS, ICF_ECO_HOLD_MARGIN (ps, default 8),
# ICF_ECO_DRT_ITERATIONS (default 10), ICF_ECO_MAX_BUFFER_PERCENT (default 5).

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ICF_ECO_HOLD_MARGIN)] ? $::env(ICF_ECO_HOLD_MARGIN) : 8}]
set drt_passes [expr {[info exists ::env(ICF_ECO_DRT_ITERATIONS)] ? $::env(ICF_ECO_DRT_ITERATIONS) : 10}]
set buffer_percent [expr {[info exists ::env(ICF_ECO_MAX_BUFFER_PERCENT)] ? $::env(ICF_ECO_MAX_BUFFER_PERCENT) : 5}]

report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# the instances and nets that stand before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# the trim (eco_trim.tcl) may have started the incremental route already
if {![info exists ::icf_eco_incremental]} {
  # the flow's wrapper of global_route, as in eco_trim.tcl
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [info commands ::icf_global_route] eq ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  set ::icf_eco_full_grt [expr {[info exists ::env(ICF_ECO_FULL_GRT)] && $::env(ICF_ECO_FULL_GRT)}]
  remove_fillers
  if {!$::icf_eco_full_grt} {
    global_route -start_incremental
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -verbose
if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of every new cell lose their wires and are routed again
set added 0
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# the nets of the violations that detailed route left (ICF_ECO_DRC_REPORT, the
# route's last report): at the top's first closed route one M6 short of a net
# against u_partition3's west edge stood through 40 passes (run top-route-18)
set drc_nets 0
if {[info exists ::env(ICF_ECO_DRC_REPORT)] && [file exists $::env(ICF_ECO_DRC_REPORT)]} {
  set report [open $::env(ICF_ECO_DRC_REPORT)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    # the report spells the name as the database does, escapes and all
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr drc_nets
    }
  }
  close $report
}
utl::info FLW 942 "eco: $drc_nets nets of the route's remaining violations routed again"
# the nets that the trim merged
if {[info exists ::icf_eco_trimmed_nets]} {
  foreach net $::icf_eco_trimmed_nets {
    dict set touched [$net getName] $net
  }
}
# A new cell can crowd the pins of the cells beside it: detailed route then
# stopped on an untouched net's pin without an access point (DRT-1231, the scan
# enable of a register beside a new cell, in a test on the routed partition).
# With ICF_ECO_NEIGHBOURS = 1 the signal nets of every cell within a row and
# 1 um of a new cell are routed again as well. It is off by default: in run
# top-route-18 it took 4,912 of the 6,156 nets that the ECO routed again, those
# nets came back longer (cand_data[353] from 7.6 to 22.5 fF) and setup at SS
# fell from -147.5 to -275.5 ps. The retry below serves the pins instead.
set neighbour_reroute [expr {[info exists ::env(ICF_ECO_NEIGHBOURS)] && $::env(ICF_ECO_NEIGHBOURS)}]
set dbu [$block getDbUnitsPerMicron]
set reach $dbu
set rows {}
set new_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours 0
if {!$neighbour_reroute} {
  set new_cells {}
}
foreach cell $new_cells {
  set box [$cell getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 inst
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach || $inst eq $cell} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 940 "eco: $added hold cells added, [dict size $touched] nets routed again ($neighbours of them beside the new cells)"
global_connect
# The full route's guides serve only the nets that lost their wires, while the
# others keep theirs, so its overflow is let through: without the flow's passes
# and -allow_congestion it stopped on congestion (GRT-0116, run top-route-18).
proc icf_eco_full_global_route {report} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report
}
if {$::icf_eco_full_grt} {
  icf_eco_full_global_route $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

set drt_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $drt_passes -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                    REPAIR_PDN_VIA_LAYER -repair_pdn_vias OR_SEED -or_seed} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend drt_args $flag $::env($var)
  }
}
# Detailed route can still stop on a pin without an access point (DRT-1231) on
# a net that the repair did not touch. The error carries only its number, so the
# pins are read from the stage's log (ICF_ECO_LOG); their nets lose their wires
# too, and the route starts again, at most ICF_ECO_DRT_RETRIES times (default 4).
set retries [expr {[info exists ::env(ICF_ECO_DRT_RETRIES)] ? $::env(ICF_ECO_DRT_RETRIES) : 4}]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route {*}$drt_args} message]} {
    break
  }
  if {$attempt >= $retries || ![string match *DRT-1231* $message] || ![info exists ::env(ICF_ECO_LOG)]} {
    error $message
  }
  set log [open $::env(ICF_ECO_LOG)]
  set pins {}
  foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
    lappend pins $pin_name
  }
  set pins [lsort -unique $pins]
  close $log
  set nets {}
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [list [$iterm getNet] $iterm]
    }
  }
  if {[dict size $nets] == 0} {
    error $message
  }
  utl::warn FLW 941 "eco: detailed route stopped on pins without access ([llength $pins] in the log); [dict size $nets] nets lose their wires and the route starts again"
  if {!$::icf_eco_full_grt} {
    global_route -start_incremental
  }
  dict for {name entry} $nets {
    lassign $entry net iterm
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
  }
  if {$::icf_eco_full_grt} {
    icf_eco_full_global_route $::env(REPORTS_DIR)/congestion_eco_$attempt.rpt
  } else {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$attempt.rpt
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
