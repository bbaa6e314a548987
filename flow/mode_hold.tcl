# Hold repair in one mode of a level, at the slow and fast corners, on a placed
# database, in a session of its own (OpenSTA keeps every constraint that it has
# read, so one session serves one mode).
#
# The flow repairs timing with its own constraint (flow.sdc), the functional
# one with scan_en and test_mode left free. Two kinds of shift paths get no hold
# repair there: a scan hop between an APB register and a core register, which
# the functional constraint times as a crossing with no hold check while in shift
# both take shift_clk0; and a partition's scan input, which the tester drives
# against the partition's shift phase at its clock pin while its first flop
# clocks one partition insertion later. In the measuring route of top-route-12
# these missed hold in shift by up to 247 ps at SS (run top-signoff-4).
#
# Environment: ICF_MODE_HOLD_VARS (the level's vars.tcl), ICF_MODE_HOLD_ODB (read and
# written again), ICF_MODE_HOLD_SDC, ICF_MODE_HOLD_CORNER (slow or fast), ICF_HOLD_DELAY_CELLS (freed for the
# repair), HOLD_SLACK_MARGIN (ps), ICF_MODE_HOLD_PARASITICS (placement or
# global_routing; default placement).

source $::env(ICF_MODE_HOLD_VARS)

# The kit's clock gates pass no edge in OpenSTA while SE is held at 1, as in
# shift, so their Liberty is read with those conditions freed (read_liberty_icg).
source $::env(ICF_ROOT)/flow/read_liberty_icg.tcl
# One corner a session (ICF_MODE_HOLD_CORNER), as sign-off reads them: with the
# slow and fast corners loaded together, OpenSTA mixes the corners in the
# latency of the shift phases, which are generated clocks, and on top-route-16's
# tree it read the APB read data outputs 180 ps short of hold in shift at FF
# where the fast corner alone reads every shift_clk0 endpoint met (+8.1 ps) and
# the partitions' scan inputs at +13.2 ps or more.
set corner $::env(ICF_MODE_HOLD_CORNER)
read_liberty_icg [file join [file dirname $::env(ICF_MODE_HOLD_ODB)] liberty_$corner] \
  $::env([string toupper $corner]_LIB_FILES)
read_db $::env(ICF_MODE_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires on M5, as the tree was built and balanced (pre_cts.tcl); with the
# platform's default clock wire the tree's long runs read up to 150 ps later at
# FF and the top's partition inputs missed hold by 157 ps that the tree's own
# estimate does not see (top-route-15's tree)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ICF_MODE_HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set parasitics [expr {[info exists ::env(ICF_MODE_HOLD_PARASITICS)] ? $::env(ICF_MODE_HOLD_PARASITICS) : "placement"}]
proc icf_mode_parasitics {parasitics} {
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
}
icf_mode_parasitics $parasitics

utl::info FLW 980 "mode hold: [file tail $::env(ICF_MODE_HOLD_SDC)] on [file tail $::env(ICF_MODE_HOLD_ODB)] at $corner"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

set before [llength [[ord::get_db_block] getInsts]]
if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
}
# On top-route-12's tree the shift mode had 2,160 hold misses. The repair took
# their total from -35.7 to -3.8 ns in 1,550 passes and then stood still on the
# APB read data outputs, so the passes are bounded.
set iterations [expr {[info exists ::env(ICF_MODE_HOLD_ITERATIONS)] ? $::env(ICF_MODE_HOLD_ITERATIONS) : 1600}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -max_iterations $iterations -verbose
if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
}
source $::env(ICF_ROOT)/flow/post_repair.tcl
detailed_placement
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
utl::info FLW 981 "mode hold: $added cells added"

icf_mode_parasitics $parasitics
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
write_db $::env(ICF_MODE_HOLD_ODB)
