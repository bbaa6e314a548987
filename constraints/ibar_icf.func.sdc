source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 941.18 [get_ports clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# scan clock
# The shift clock counter and its gates run on scan_clk in every mode. The clock
# multiplexers keep the gated phases off the core and APB clocks here.
create_clock -name scan_clk -period 1000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: test bypasses off, clock multiplexers on clk and apb_clk
set_case_analysis 0 [get_ports test_mode]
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

# the batch banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# apb to core crossing
# Commands cross by a four-phase handshake and AGE_LIMIT as a word qualified by a
# toggle, each through two-flop synchronizers, so the path is bounded to one core
# period and has no hold check.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# core to apb crossing
# The acknowledge and the status bits reach the APB registers through two-flop
# synchronizers, so the path is bounded to one core period and has no hold check.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# asynchronous resets
# Both resets are asynchronous at the port and synchronized inside, so each path
# from them is bounded to one core period and has no hold check.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# candidate port
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 376 [get_ports {cand_valid* cand_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cand_valid* cand_data*}]
set_output_delay {*}$outside -max 376 [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# batch port
set_input_delay {*}$outside -max 470 [get_ports batch_ready]
set_input_delay {*}$outside -min 0 [get_ports batch_ready]
set_output_delay {*}$outside -max 470 [get_ports {batch_valid batch_last batch_instance* batch_mask* batch_data*}]
set_output_delay {*}$outside -min 0 [get_ports {batch_valid batch_last batch_instance* batch_mask* batch_data*}]

# l1 link
set_input_delay {*}$outside -max 423 [get_ports {l1_req_credit l1_fill_valid l1_fill_line* l1_fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {l1_req_credit l1_fill_valid l1_fill_line* l1_fill_data*}]
set_output_delay {*}$outside -max 423 [get_ports {l1_req_valid l1_req_line* l1_fill_credit}]
set_output_delay {*}$outside -min 0 [get_ports {l1_req_valid l1_req_line* l1_fill_credit}]

# scan ports
# Scan data moves only in shift, where the tester drives scan_in and reads
# scan_out with 1.6 ns of the 4 ns shift period (the shift mode's file). Here
# they get 100 ps outside, for a register at the block's edge. A partition's
# chain output crosses the top to its port on the north edge, up to 440 um,
# which does not fit the 565 ps that the candidate port's budget left (run
# top-route-7, -215 ps at SS).
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# With scan_en held at 0 in this mode, every scan flop and every partition's scan
# input takes its functional data, so nothing that enters at scan_in is captured;
# scripts/scan_enable_check.tcl proves on each level's final database that every
# SE pin and partition scan_en pin follows scan_en through buffers and an even
# number of inverters. The setup checks from scan_in are therefore false here,
# and the hold checks stay. A top chain whose first flop is an APB register read
# as a core-to-APB crossing with the port's delay counted from clk (-184 ps at SS,
# run top-signoff-4).
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]

# A chain may start on an APB register, whose scan input then reads as a crossing
# from clk, the scan ports' clock here, to apb_clk: the early sign-off run on the
# stitched tree of top-route-15 found chain 6 starting on an APB status
# synchronizer. With scan_en at 0 nothing crosses there, and such a path keeps
# the crossings' bound of one core period with no hold check (the clk to apb_clk
# hold cut above). The chain starts are found on the netlist: an apb_clk
# register whose SI is driven by a scan_in port, through buffers only. The
# synthesized netlist has no scan flop, and a stitch may start no chain there,
# so the bound is set only where such a start exists.
set apb_chain_starts {}
foreach scan_pin [get_pins -quiet -of_objects [all_registers -clock apb_clk] -filter "name == SI"] {
  set net [get_nets -quiet -of_objects $scan_pin]
  while {[llength $net] == 1} {
    if {[llength [get_ports -quiet -of_objects $net -filter "name =~ scan_in*"]] > 0} {
      lappend apb_chain_starts $scan_pin
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/A]]
  }
}
if {[llength $apb_chain_starts] > 0} {
  set_max_delay 941.18 -ignore_clock_latency -from [get_ports scan_in*] -to $apb_chain_starts
}

# apb port
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
