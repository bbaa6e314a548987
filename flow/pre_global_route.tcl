# Before global route (PRE_GLOBAL_ROUTE_TCL).
# The clock nets lose the tree's non-default rules here. Over the top's overflow,
# global route otherwise drops them a few nets at a time and starts its passes
# again each time, three rounds of 15 passes in 35 minutes (run top-route-1).
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 940 "global route: non-default rules taken off $released nets"

# The flow's script routes the nets that its repairs touched with incremental
# calls. At the top, with no repair after global route and no power recovery,
# they route nothing, yet over the overflow that the first call let through they
# stop (GRT-0116), or leave no routes for the parasitics (EST-0005). There they
# are skipped.
rename ::global_route ::icf_global_route
proc ::global_route {args} {
  set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
  # the incremental routes after repair keep the first route's allowance
  if {"-end_incremental" in $args && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)
      && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) == 1 && $::env(RECOVER_POWER) == 0} {
    utl::info FLW 941 "global route: incremental call skipped, nothing was repaired"
    return
  }
  if {[info exists ::env(ICF_GRT_SHADOW_LAYER)] && $::env(ICF_GRT_SHADOW_LAYER) ne ""} {
    icf_route_with_shadow_layer $args
  } else {
    ::icf_global_route {*}$args
  }
}

# Global route blocks the top routing layer over a block whose obstructions reach
# the layer below it, so with M7 on top the partitions left the top no vertical
# layer and their wires were routed across them on M3 and M5 (run top-route-3).
# One layer more is opened for the route with no capacity, and the layer range is
# restored afterwards, so that detailed route stays on M7 and below.
proc icf_route_with_shadow_layer {arguments} {
  set shadow $::env(ICF_GRT_SHADOW_LAYER)
  set top $::env(MAX_ROUTING_LAYER)
  set bottom $::env(MIN_ROUTING_LAYER)
  set clock_bottom $::env(MIN_CLK_ROUTING_LAYER)
  set_routing_layers -signal $bottom-$shadow -clock $clock_bottom-$shadow
  set_global_routing_layer_adjustment $shadow 1.0
  # M7 holds no cell pins, so it keeps its whole capacity
  set_global_routing_layer_adjustment $top 0.0
  if {[info exists ::env(ICF_GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(ICF_GRT_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  utl::info FLW 943 "global route: $shadow opened with no capacity, so that $top stays free over the blocks"
  set failed [catch {::icf_global_route {*}$arguments} message options]
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
  if {$failed} {
    return -options $options $message
  }
}

# Over the overflow, the parasitics from global route were refused after the first
# call had let it through (EST-0005). Those estimates serve only the stage's own
# report, so placement parasitics stand in there.
rename ::estimate_parasitics ::icf_estimate_parasitics
proc ::estimate_parasitics {args} {
  if {[catch {::icf_estimate_parasitics {*}$args} message]} {
    if {"-global_routing" ni $args} {
      error $message
    }
    utl::warn FLW 942 "global route: $message; placement parasitics used instead"
    ::icf_estimate_parasitics -placement
  }
}

# The repair after global route has no bound on its setup passes in the flow's
# script; at the top it spent over 25 minutes on the total negative slack after
# the worst slack had stopped moving (run top-route-8). ICF_SETUP_ITERATIONS
# bounds it as after the clock tree.
# Hold is repaired apart, with the kit's delay cells freed as after the tree:
# with BUFx2 alone, 690 buffers in 41 minutes left -71.9 ps at the upper
# broadcast copy's inputs (RSZ-0064, run top-route-11).
if {[info exists ::env(ICF_SETUP_ITERATIONS)] && [info commands ::icf_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::icf_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {"-setup" in $args || "-hold" in $args} {
      if {"-setup" in $args && "-max_iterations" ni $args} {
        lappend args -max_iterations $::env(ICF_SETUP_ITERATIONS)
      }
      ::icf_repair_timing_helper {*}$args
      return
    }
    ::icf_repair_timing_helper -setup -max_iterations $::env(ICF_SETUP_ITERATIONS) {*}$args
    if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
      unset_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
    }
    ::icf_repair_timing_helper -hold {*}$args
    if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
      set_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
    }
  }
}
