# Hold surplus of the top's hold cells in one mode at one corner, in a session of
# its own, for the routed ECO's trim (flow/ibar_icf/eco_trim.tcl).
#
# The hold repairs after the tree and at global route left cells that the
# routed layout no longer needs: on the global-routed top of run top-route-17
# the worst setup path, cand_data[186] into u_input_stage/part_data[186], kept
# three HB4 cells (417 ps at SS) and +85 ps of hold at FF and +257 ps at SS, and
# 276 endpoints missed setup at SS, most of them with over 40 ps of hold to spare
# at FF. Sign-off times each mode at each corner, so the surplus is read the same
# way, one mode and one corner a session.
#
# For each cell read whose name starts with "hold" (the repairs' cells), one line:
#   cell mode corner hold_slack_ps cell_delay_ps endpoint setup_slack_ps
# hold_slack_ps is the worst hold slack of any path through the cell's output and
# cell_delay_ps the cell's delay on that path, both at this corner; endpoint is
# that path's end. A cell through which no hold check passes in this mode gets
# "-" for all three, and one whose path could not be read "keep". setup_slack_ps is the worst setup slack through the output
# at this corner.
#
# Environment: CHECK_VARS (the level's vars.tcl), CHECK_ODB, CHECK_SPEF (empty:
# global-route parasitics), CHECK_SDC, CHECK_CORNER (slow or fast), CHECK_OUT,
# and CHECK_CANDIDATES or CHECK_SETUP_BELOW.

source $::env(CHECK_VARS)
source $::env(ICF_ROOT)/flow/read_liberty_icg.tcl
set corner $::env(CHECK_CORNER)
set mode [lindex [split [file tail $::env(CHECK_SDC)] .] 1]
read_liberty_icg [file join [file dirname $::env(CHECK_OUT)] liberty_$corner] \
  $::env([string toupper $corner]_LIB_FILES)
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min

# The cells read: those named in CHECK_CANDIDATES (a table of the functional
# mode at SS, first column), or else those whose worst setup slack here is under
# CHECK_SETUP_BELOW ps; a path search for each of the top's 4,000 or more hold
# cells took over 20 minutes a session.
set names {}
if {[info exists ::env(CHECK_CANDIDATES)] && $::env(CHECK_CANDIDATES) ne ""} {
  set f [open $::env(CHECK_CANDIDATES)]
  while {[gets $f line] >= 0} {
    lappend names [lindex $line 0]
  }
  close $f
  set names [lsort -unique $names]
} else {
  foreach inst [get_cells hold*] {
    set setup [get_property [get_pins -quiet [get_full_name $inst]/Y] slack_max]
    if {$setup ne "" && [string is double $setup] && $setup < $::env(CHECK_SETUP_BELOW)} {
      lappend names [get_full_name $inst]
    }
  }
}

set out [open $::env(CHECK_OUT) w]
set cells 0
set timed 0
foreach name $names {
  set output [get_pins -quiet $name/Y]
  set input [get_pins -quiet $name/A]
  if {[llength $output] != 1 || [llength $input] != 1} {
    continue
  }
  incr cells
  set setup [get_property $output slack_max]
  set setup [expr {$setup eq "" || ![string is double $setup] ? "-" : [format %.2f $setup]}]
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "$name $mode $corner - - - $setup"
    continue
  }
  set end ""
  foreach candidate $ends {
    if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} {
      set end $candidate
    }
  }
  set slack [get_property $end slack]
  set arrival_in ""
  set arrival_out ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$pin eq $input} {
      set arrival_in [get_property $point arrival]
    } elseif {$pin eq $output} {
      set arrival_out [get_property $point arrival]
    }
  }
  if {$arrival_in eq "" || $arrival_out eq "" || $slack eq "" || ![string is double $slack]} {
    # the path did not show both pins: the trim keeps the cell
    puts $out "$name $mode $corner keep keep keep $setup"
    continue
  }
  incr timed
  puts $out [format "%s %s %s %.2f %.2f %s %s" $name $mode $corner $slack \
    [expr {$arrival_out - $arrival_in}] [get_full_name [get_property $end endpoint]] $setup]
}
close $out
utl::info FLW 985 "hold surplus: $mode at $corner, $cells hold cells, $timed on a hold check"
