# Timing view of a placed or routed level at one corner, in a session of its own:
# with several corners loaded, the fast view would take the slow clock-to-output.
# Environment: CHECK_VARS (vars.tcl of the level, with CORNER set), VIEW_ODB,
# VIEW_SPEF (empty before routing), VIEW_LIB, VIEW_LEF (optional).
source $::env(CHECK_VARS)
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# The top drives every input from its own cells and tree, so no port driver is
# counted into the view's arcs. set_drive 0 does not undo the SDC's
# set_driving_cell, which OpenSTA keeps and prefers: with it in place the
# partition's slow view counted the clock port's BUFx2 into its clock tree path
# (289.4 ps against the tree's own, run top-route-18). The SDC's driving cells
# are therefore not set here.
rename set_driving_cell icf_set_driving_cell
proc set_driving_cell {args} {}
source $::env(ICF_FLOW_SDC)
rename set_driving_cell {}
rename icf_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]

if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
