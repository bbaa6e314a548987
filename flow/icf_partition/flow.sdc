source $::env(ICF_ROOT)/constraints/icf_partition.func.sdc

# The flow leaves test_mode and scan_en free, so that placement and repair see
# the scan shift paths as well. Each mode's file holds them for sign-off.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The top drives the clock pin from its own tree, so the partition's timing views
# must not count a port driver into every arc.
set_drive 0 [get_ports clk]
