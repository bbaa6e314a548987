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
  set masters [icf_blocks_as_core]
  set failed [catch {
    if {[info exists ::env(ICF_GRT_SHADOW_LAYER)] && $::env(ICF_GRT_SHADOW_LAYER) ne ""} {
      icf_route_with_shadow_layer $args
    } else {
      ::icf_global_route {*}$args
    }
  } message options]
  foreach master $masters {
    $master setType BLOCK
  }
  if {$failed} {
    return -options $options $message
  }
  if {!$incremental} {
    icf_reroute_overflow $args
  }
}

# The router halves the capacity of a layer whose via is wide for its pitch
# over every gcell where a block's obstruction covers the layer below
# (GlobalRouter::adjustTransitionLayers, "fat via" room). M7's is such a layer,
# and the partitions obstruct all of M6, so M7 over them, the top's only layer
# there and one with no via to M6 inside, kept half its tracks: with the
# partitions on top-route-13's tree M7 had 1,329,492 track-gcells, and 2,093,088
# with their master read as a core cell, M2 to M6 within 1% (run top-route-14).
# Over u_partition1 that left about 4 tracks a gcell for the 448 candidate nets
# of u_partition0, which the 72.7 um of its candidate pins cannot hold, and
# their reroutes jogged over the partition where no horizontal layer is free
# (151 overflowing gcells, run top-route-13). The masters named in
# ICF_GRT_CORE_MASTERS are read as core cells during each global route call, so
# that their obstructions still close M1 to M6 but M7 keeps its tracks, and are
# blocks again after it.
proc icf_blocks_as_core {} {
  set masters {}
  if {![info exists ::env(ICF_GRT_CORE_MASTERS)]} {
    return $masters
  }
  foreach name $::env(ICF_GRT_CORE_MASTERS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 947 "global route: master $name of ICF_GRT_CORE_MASTERS not found"
    }
    if {[$master getType] ne "BLOCK"} {
      utl::error FLW 948 "global route: master $name is [$master getType], not a block"
    }
    $master setType CORE
    lappend masters $master
  }
  utl::info FLW 949 "global route: [llength $masters] block masters read as core cells"
  return $masters
}

# After its passes the router let 61 gcells of overflow through, all on upper
# broadcast copy nets to u_partition0 that its rip-up and reroute had sent 50 um
# east along u_partition1's edge and back, while the M7 tracks over the
# partition above their pins stayed a fifth used (run top-route-12). Those nets
# are routed again one round at a time, with every other net in place, as an
# incremental route (ICF_GRT_REROUTE_ROUNDS, default 0 for none). A round that
# fails leaves the routes as they were.
proc icf_congestion_nets {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    return [list -1 {}]
  }
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $input
  return [list $count [lsort -unique $nets]]
}

proc icf_reroute_overflow {arguments} {
  set rounds [expr {[info exists ::env(ICF_GRT_REROUTE_ROUNDS)] ? $::env(ICF_GRT_REROUTE_ROUNDS) : 0}]
  set index [lsearch $arguments -congestion_report_file]
  if {$rounds == 0 || $index < 0} {
    return
  }
  set report [lindex $arguments [expr {$index + 1}]]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [icf_congestion_nets $report] count names
    if {$count < 0 && $round == 1} {
      # the router writes the report only where gcells overflow
      utl::info FLW 945 "global route: no congestion report, the route ended with no overflow"
      return
    }
    if {$count < 0} {
      # the incremental route writes no congestion report
      utl::info FLW 945 "global route: no congestion report after reroute round [expr {$round - 1}]; its overflow is not counted"
      return
    }
    utl::info FLW 945 "global route: $count overflowing gcells on [llength $names] nets before reroute round $round"
    if {$count == 0 || [llength $names] == 0} {
      return
    }
    set next [file rootname $report]_reroute$round.rpt
    set failed [catch {
      ::global_route -start_incremental
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          continue
        }
        # a pin taken off and put back marks the net for the incremental route
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            break
          }
        }
      }
      ::global_route -end_incremental -allow_congestion -congestion_report_file $next
    } message]
    if {$failed} {
      utl::warn FLW 946 "global route: reroute round $round failed: $message"
      return
    }
    set report $next
  }
  lassign [icf_congestion_nets $report] count names
  if {$count < 0} {
    utl::info FLW 945 "global route: no congestion report after $rounds reroute rounds; their overflow is not counted"
  } else {
    utl::info FLW 945 "global route: $count overflowing gcells on [llength $names] nets after $rounds reroute rounds"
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
  icf_block_partition_edges
  utl::info FLW 943 "global route: $shadow opened with no capacity, so that $top stays free over the blocks"
  set failed [catch {::icf_global_route {*}$arguments} message options]
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
  if {$failed} {
    return -options $options $message
  }
}

# Global route counted tracks on M3 and M5 in the gcells that straddle a
# partition's edge and its keep-out ring, where the layout has none: its guides
# ran up to 13 nets a layer along u_partition1's east edge, and the jogs off
# that column overflowed and left 49 of the detailed route's 66 violations there
# (run top-route-12). ICF_GRT_EDGE_STRIP (um) takes every track of M2 to M6 away
# in a strip of that width outside each partition's edge, ring included, and
# inside it, so that the gcells on the edge keep none; the pin edge is left open.
proc icf_block_partition_edges {} {
  if {![info exists ::env(ICF_GRT_EDGE_STRIP)] || $::env(ICF_GRT_EDGE_STRIP) eq ""
      || [info exists ::icf_edges_blocked]} {
    return
  }
  set ::icf_edges_blocked 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip $::env(ICF_GRT_EDGE_STRIP)
  set die [$block getDieArea]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icf_partition"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set dx0 [expr {[$die xMin] / double($dbu)}]
    set dy0 [expr {[$die yMin] / double($dbu)}]
    set dx1 [expr {[$die xMax] / double($dbu)}]
    set dy1 [expr {[$die yMax] / double($dbu)}]
    set regions [list \
      [list [expr {max($dx0, $x0 - $strip)}] $y0 [expr {$x0 + $strip}] $y1] \
      [list [expr {$x1 - $strip}] $y0 [expr {min($dx1, $x1 + $strip)}] $y1] \
      [list $x0 [expr {$y1 - $strip}] $x1 [expr {min($dy1, $y1 + $strip)}]]]
    foreach region $regions {
      # the south edge, with the pins on M5, is left out
      foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
      incr count
    }
  }
  utl::info FLW 944 "global route: M2 to M6 closed in $count strips of $strip um along the blocks' edges"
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
# broadcast copy's inputs (RSZ-0064, run top-route-11). ICF_HOLD_ITERATIONS
# bounds the hold passes: on top-route-15's tree the worst hold slack stood at
# -26.0 ps on one input of the upper broadcast copy from pass 140 to past pass
# 1,500 while the total fell from -7.5 ns to -0.08 ns; what is left goes to the
# routed ECO.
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
    set hold_bound {}
    if {[info exists ::env(ICF_HOLD_ITERATIONS)]} {
      set hold_bound [list -max_iterations $::env(ICF_HOLD_ITERATIONS)]
    }
    ::icf_repair_timing_helper -hold {*}$hold_bound {*}$args
    if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
      set_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
    }
  }
}
