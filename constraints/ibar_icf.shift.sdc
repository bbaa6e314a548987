source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 1000 [get_ports scan_clk]

# shift phases
# Each phase is a generated clock on the output of its gate in the shift clock
# generator: one 0.5 ns pulse of scan_clk in every four, phase N starting N ns late.
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  if {[regexp {shift_clock_gen.*phase\D*(\d)} [get_full_name $gate] -> phase]} {
    create_generated_clock -name shift_clk$phase -source [get_ports scan_clk] \
      -edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]] \
      [get_pins [get_full_name $gate]/GCLK]
  }
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: test bypasses on, clock multiplexers on the shift phases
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

# the batch banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# resets
# The tester holds both resets high through shift. With scan_en high every scan
# flop takes its scan input, so a reset could change no shifted bit, and the
# partitions of phases 1 to 3 could not take one launched on shift_clk0 anyway.
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# partition chains, each on its partition's phase
for {set partition 0} {$partition < 4} {incr partition} {
  set outside [at_mean_arrival shift_clk$partition]
  set bits {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend bits [expr {8 * $partition + $chain}]
  }
  set inputs [get_ports [lmap bit $bits {string cat "scan_in\[" $bit "\]"}]]
  set outputs [get_ports [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
  set_input_delay {*}$outside -max 1600 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 1600 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# top chains on shift_clk0
set outside [at_mean_arrival shift_clk0]
set inputs [get_ports [lmap bit {32 33 34 35 36 37 38 39} {string cat "scan_in\[" $bit "\]"}]]
set outputs [get_ports [lmap bit {32 33 34 35 36 37 38 39} {string cat "scan_out\[" $bit "\]"}]]
set_input_delay {*}$outside -max 1600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# functional ports
# Every top register shifts on shift_clk0, so the functional ports take the scan
# ports' budget against that phase.
set functional_inputs [get_ports {cand_valid* cand_data* batch_ready l1_req_credit l1_fill_valid l1_fill_line* l1_fill_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {cand_ready batch_valid batch_last batch_instance* batch_mask* batch_data* l1_req_valid l1_req_line* l1_fill_credit apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 1600 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 1600 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# functional data into the partitions
# With scan_en held at 1 every partition's input registers take their scan
# inputs, so nothing that reaches their functional pins is captured in this
# mode; scripts/scan_enable_check.tcl proves on each level's final database that
# every SE pin follows scan_en. The setup checks into those pins are therefore
# false here, and so are the hold checks. Timed from shift_clk0 to the
# partition's phase a quarter period later, the upper broadcast copy's path into
# u_partition1's cand_data missed setup by 70 ps at SS (run top-signoff-4).
set partition_functional_inputs [get_pins {u_partition*/cand_valid* u_partition*/cand_data* u_partition*/surv_credit* u_partition*/miss_credit u_partition*/fill_valid u_partition*/fill_line* u_partition*/fill_data* u_partition*/bist_start}]
set_false_path -setup -to $partition_functional_inputs
set_false_path -hold -to $partition_functional_inputs

# functional data into the top's scan flops
# For the same reason every scan flop of the top takes SI, not D, in this mode.
# The hold checks into the D pins of the scan flops are false here: the shift
# hold session of run top-route-15, which repaired them, put 1,466 cells on
# functional paths and took the functional setup of group 3's survivor heads
# from -49.6 ps to -341.3 ps. Setup into those pins stays checked.
# The synthesized netlist has no scan flop yet, so the exception applies from
# scan insertion on.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input && name == D"]
# Paths from the ports keep their hold checks, as every port timed for setup
# must (the sign-off's port rule); the exception covers the paths launched by
# the top's registers and the partitions.
if {[llength $scan_data_pins] > 0} {
  set_false_path -hold -from [concat [all_registers -clock_pins] [get_pins u_partition*/clk]] -to $scan_data_pins
}
