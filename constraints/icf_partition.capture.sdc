source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 941.18 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# capture mode: test bypasses on, scan flops on their functional input, launch and capture at clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the flag cache SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# channel ports
# The top drives and samples every port from a channel register, so the outside
# share of each path is 60% of the period and the partition keeps 376 ps.
set outside [at_mean_arrival clk]
set channel_inputs [get_ports {rst_n cand_valid* cand_data* surv_credit* miss_credit fill_valid fill_line* fill_data* bist_start scan_in*}]
set channel_outputs [get_ports {cand_credit* surv_valid* surv_ray* surv_instance* miss_valid miss_line* fill_credit init_done bist_done bist_fail* scan_out*}]
set_input_delay {*}$outside -max 565 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 565 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
