# ECO on a routed level (the eco flow variant), with its extracted parasitics at
# the slow and fast corners. Only Vt swaps are made: LVT, RVT and SLVT cells share
# their footprints and pins, so the placement and routing stand as they are. The
# drivers of nets over the slew limit and the cells of paths that miss setup move
# to SLVT; flops keep their Vt. A level may add steps that place and route
# (ICF_ECO_ROUTE_TCL), and steps ahead of the swaps (ICF_ECO_PRE_TCL). Writes 6_1_fill.odb and .sdc, from which the flow's final
# report and GDS follow. ICF_ECO_INPUT names the database read (default
# 6_final.odb), for a level whose other sessions change it first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(ICF_ECO_INPUT)] ? $::env(ICF_ECO_INPUT) : "6_final.odb"}] 6_final.sdc
set ::clock_tree_built 1
source $::env(ICF_FLOW_SDC)
set_propagated_clock [all_clocks]
# With ICF_ECO_ESTIMATE_UNROUTED = 1 (a level whose earlier sessions changed
# nets and took their wires), those nets take the placement estimate and the
# extraction is read for the others (flow/read_parasitics.tcl).
if {[info exists ::env(ICF_ECO_ESTIMATE_UNROUTED)] && $::env(ICF_ECO_ESTIMATE_UNROUTED)} {
  source $::env(ICF_ROOT)/flow/read_parasitics.tcl
  icf_read_parasitics $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR) {slow fast}
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

proc icf_odb_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# swap one cell to SLVT unless it is a flop, a macro or SLVT already
proc icf_to_slvt {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return 0
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  dict set ::icf_swapped [$inst getName] [$master getName]
  return 1
}
set ::icf_swapped {}

# a level's own steps ahead of the swaps (the top's trim of surplus hold cells)
if {[info exists ::env(ICF_ECO_PRE_TCL)] && $::env(ICF_ECO_PRE_TCL) ne ""} {
  source $::env(ICF_ECO_PRE_TCL)
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# slew: the driver of each pin over the limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set pins {}
foreach line [split $report "\n"] {
  if {[string match *VIOLATED* $line]} {
    lappend pins [lindex $line 0]
  }
}
foreach name [lsort -unique $pins] {
  set slash [string last / $name]
  set inst [icf_odb_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    icf_to_slvt [$driver getInst]
  }
}
utl::info FLW 930 "eco: [dict size $::icf_swapped] slew drivers to SLVT"

# setup: the cells of every path under the margin, until none is or nothing is
# left. The margin covers the few ps that flat timing across the hierarchy reads
# worse than the block alone; the routed partition of part-route-5 came to +0.9 ps.
set setup_margin [expr {[info exists ::env(ICF_ECO_SETUP_MARGIN)] ? $::env(ICF_ECO_SETUP_MARGIN) : 0}]
for {set pass 0} {$pass < 10 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash > 0} {
        incr changed [icf_to_slvt [icf_odb_inst [string range $pin_name 0 [expr {$slash - 1}]]]]
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 931 "eco: [dict size $::icf_swapped] cells to SLVT in all"
dict for {name master} $::icf_swapped {
  puts "eco swap $name $master"
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_tns

# a level's own ECO steps that change placement and routing (the top's hold cells)
if {[info exists ::env(ICF_ECO_ROUTE_TCL)] && $::env(ICF_ECO_ROUTE_TCL) ne ""} {
  source $::env(ICF_ECO_ROUTE_TCL)
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
