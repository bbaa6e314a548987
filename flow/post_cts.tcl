# After the clock tree (POST_CTS_TCL).
# 1. Each macro taken off the tree gets a buffer of its own beside the leaf buffer
#    of the nearest register on an ungated branch, fed from that buffer's input,
#    so that the macro and its neighbouring registers see nearly the same clock
#    arrival. Hung on the leaf itself, an SRAM's clock pin slowed the leaf to an
#    85 ps slew and made the clock gates under it 60 ps late (run part-route-3).
# 2. The constraints are read again with the tree built, so that the port budgets
#    follow the tree's mean arrival (signoff's sdc.tcl), and timing is repaired at
#    the slow and fast corners: setup, then hold in every mode, since the flow's
#    SDC leaves scan_en and test_mode free.
# 3. Flops keep their Vt (post_repair.tcl), and the cells are legalised.

set block [ord::get_db_block]

# the clock gates and multiplexers that pre_cts.tcl locked against cloning are
# placed again, so that legalisation and repair may move them
if {[info exists ::icf_locked_gaters] && [llength $::icf_locked_gaters] > 0} {
  set clones 0
  foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} {
      incr clones
    }
  }
  foreach name $::icf_locked_gaters {
    [$block findInst $name] setPlacementStatus PLACED
  }
  utl::info FLW 917 "clock tree: [llength $::icf_locked_gaters] clock gates and multiplexers placed again; $clones clones made by the tree builder"
}

proc icf_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf net qualifies when the tree's buffers lead from it back to the clock
# port, or to the instance that ICF_CTS_ROOT names, with no clock gate on the
# way, so that the macro's clock never stops.
proc icf_ungated_leaf {net} {
  while {1} {
    set driver [$net getFirstOutput]
    # with ICF_CTS_ROOT set, a net fed straight from a port belongs to another clock
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 && ![info exists ::env(ICF_CTS_ROOT)]}]
    }
    set inst [$driver getInst]
    if {[info exists ::env(ICF_CTS_ROOT)] && [string match $::env(ICF_CTS_ROOT) [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

set leaves {}
set checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  # At the top only leaves of the core tree that reach registers count; the
  # partition's SRAMs were hung with clock gates counted (run part-route-3).
  if {[info exists ::env(ICF_CTS_ROOT)] && [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [icf_ungated_leaf $net]
  }
  if {[dict get $checked $name]} {
    lappend leaves [list {*}[icf_center [$inst getBBox]] $net]
  }
}
if {[llength $::icf_detached_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 912 "clock tree: no register leaf net found for the macro clock pins"
}

set macro_nets {}
foreach entry $::icf_detached_clock_pins {
  lassign $entry inst_name pin old_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {![dict exists $macro_nets $inst_name]} {
    lassign [icf_center [$iterm getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set driver [$best getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 914 "clock tree: leaf [$best getName] for $inst_name has no leaf buffer"
    }
    set leaf_buffer [$driver getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[dict size $macro_nets]"]
    lassign [$leaf_buffer getLocation] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "clknet_macro_[dict size $macro_nets]"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_nets $inst_name $net
    utl::info FLW 913 "clock tree: $inst_name on [$buffer getName] beside [$leaf_buffer getName], [expr {$best_distance / 1000.0}] um from its register"
  }
  $iterm connect [dict get $macro_nets $inst_name]
}
global_connect

# scan chains again by clock net (ICF_SCAN_BY_CLOCK), before hold repair
if {[info exists ::env(ICF_SCAN_BY_CLOCK)] && $::env(ICF_SCAN_BY_CLOCK)} {
  set ::icf_scan_by_clock 1
  source $::env(ICF_ROOT)/flow/scan_stitch.tcl
}

# constraints again, with the tree built
set ::clock_tree_built 1
source $::env(ICF_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the core clock's gates, leaves, banks and partition clock pins brought to one
# arrival (top)
if {[info exists ::env(ICF_PARTITION_CLOCK_INSERTION)]} {
  source $::env(ICF_ROOT)/flow/ibar_icf/clock_balance.tcl
}

# the apb_clk tree delayed to the clk tree's mean arrival (top)
if {[info exists ::env(ICF_APB_CLOCK_ROOT)]} {
  source $::env(ICF_ROOT)/flow/ibar_icf/apb_clock_delay.tcl
}

# the port registers of clk brought to their mean arrival (top)
if {[info exists ::env(ICF_PORT_SKEW_PORTS)]} {
  source $::env(ICF_ROOT)/flow/ibar_icf/port_clock_balance.tcl
}

# clock latency and skew before repair, and arrival at each hardened block's
# clock pin, for the run record
report_clock_latency
report_clock_skew
source $::env(ICF_ROOT)/flow/report_clock_groups.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "block clock pin %s arrival %.1f to %.1f ps" [$inst getName] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# worst setup paths before repair, for the run record
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}

# worst hold paths before repair, with their clock paths, for the run record
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}

# ICF_SETUP_ITERATIONS bounds the setup repair, which at the top's size can
# spend an hour on the total negative slack once the worst slack stops moving
if {[info exists ::env(ICF_SETUP_ITERATIONS)]} {
  repair_timing_helper -setup -max_iterations $::env(ICF_SETUP_ITERATIONS)
} else {
  repair_timing_helper -setup
}
# The platform bars the HB delay cells with the other xp cells. Where the level
# frees them for hold repair, each input of the top's candidate port takes one or
# two of them in place of six BUFx2, which filled the band's west end (3,035 hold
# buffers within 20 um of the edge, run top-route-8).
if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold -max_buffer_percent 40
if {[info exists ::env(ICF_HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(ICF_HOLD_DELAY_CELLS)]
}
source $::env(ICF_ROOT)/flow/post_repair.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
