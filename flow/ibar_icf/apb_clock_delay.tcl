# Delay at the root of the apb_clk tree, after the clock tree (sourced by
# post_cts.tcl at the top). In shift both clock multiplexers pass the same shift
# phase, and the apb_clk tree, which clocks 77 registers next to its
# multiplexer, arrived about 460 ps before the clk tree, so scan paths from the
# APB registers into clk registers missed hold by as much (run top-signoff-2).
# Hold buffers on the chains would fix only those paths, so the apb_clk tree is
# delayed as a whole until its registers sit as far behind their multiplexer as
# the clk registers sit behind theirs. Measured from the clock ports instead,
# the trees still stood 170 ps apart in shift, where the clk port's own buffers
# before its multiplexer are not on the path (apb_prdata and the APB scan hops
# missed hold by up to 168 ps in shift on top-route-12's tree). In func the two
# clocks are asynchronous and the APB ports have most of their 10 ns period to
# spare, so the delay costs nothing there.

set block [ord::get_db_block]
set mux [$block findInst $::env(ICF_APB_CLOCK_ROOT)]
if {$mux eq "NULL"} {
  utl::error FLW 950 "apb clock delay: $::env(ICF_APB_CLOCK_ROOT) not found"
}
set delay_cell HB4xp67_ASAP7_75t_L

proc icf_mean_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set sta_pin [get_pins [$inst getName]/CLK]
    set names {}
    foreach clock_object [get_property $sta_pin clocks] {
      lappend names [get_full_name $clock_object]
    }
    if {$clock_name ni $names} {
      continue
    }
    set sum [expr {$sum + [get_property $sta_pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 951 "apb clock delay: no register of $clock_name"
  }
  return [expr {$sum / $count}]
}

# latency behind each multiplexer's output
proc icf_mux_arrival {name} {
  return [get_property [get_pins $name/Y] arrival_max_rise]
}
set core_mux $::env(ICF_CTS_ROOT)
set apb_mux $::env(ICF_APB_CLOCK_ROOT)
set target [expr {[icf_mean_arrival clk] - [icf_mux_arrival $core_mux]}]
set offset [icf_mux_arrival $apb_mux]
set arrival [expr {[icf_mean_arrival apb_clk] - $offset}]
utl::info FLW 952 [format "apb clock delay: clk registers %.1f ps behind their multiplexer, apb_clk registers %.1f ps" $target $arrival]

# one delay cell at a time on the multiplexer's output, beside it, while the next
# one brings the mean closer
set net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] x y
set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set inserted 0
set step 0.0
# a second pass on a database that has the first pass's cells names its own
set prefix [expr {[info exists ::env(ICF_APB_DELAY_PREFIX)] ? $::env(ICF_APB_DELAY_PREFIX) : "apb_clock_delay"}]
while {$target - $arrival > $step / 2 && $inserted < 40} {
  insert_buffer -net [$net getName] -buffer_cell $delay_cell -location $location \
    -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
  # the new cell drives the old net; the multiplexer now drives the new one
  set net [[$mux findITerm Y] getNet]
  incr inserted
  estimate_parasitics -placement
  set previous $arrival
  set arrival [expr {[icf_mean_arrival apb_clk] - $offset}]
  set step [expr {$arrival - $previous}]
}
utl::info FLW 953 [format "apb clock delay: %d x %s, apb_clk registers now %.1f ps behind their multiplexer" $inserted $delay_cell $arrival]
