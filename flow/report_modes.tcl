# Slack of a placed level in one mode, from placement parasitics at the slow corner.
# Environment: CHECK_VARS, CHECK_ODB, CHECK_SDC.
source $::env(CHECK_VARS)
source $::env(ICF_ROOT)/flow/read_liberty_icg.tcl
read_liberty_icg [file join [file dirname $::env(CHECK_ODB)] liberty]
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

set mode [file rootname [file tail $::env(CHECK_SDC)]]
puts [format "MODE %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format end -group_path_count 3
