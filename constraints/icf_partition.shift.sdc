source /opt/signoff/sdc.tcl

# shift clock
# In shift the partition's clk pin carries its own shift phase, a 0.5 ns pulse every 4 ns.
create_clock -name clk -period 4000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: test bypasses on, scan flops on their scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# The top's scan ports have 1.6 ns of the period outside the block, and the top
# adds up to 0.4 ns of channel wire between its ports and the partition's pins.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# channel ports
set channel_inputs [get_ports {rst_n cand_valid* cand_data* surv_credit* miss_credit fill_valid fill_line* fill_data* bist_start}]
set channel_outputs [get_ports {cand_credit* surv_valid* surv_ray* surv_instance* miss_valid miss_line* fill_credit init_done bist_done bist_fail*}]
set_input_delay {*}$outside -max 2400 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 2400 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
