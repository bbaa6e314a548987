# Holds a placed database and the flow's settings to the floorplan and scan
# targets: utilization, keep-outs, pin sides, macro orientation, chain count and
# balance, routing layers. Exits 1 on any miss, and when it cannot run.
# Environment: the flow's variables (DESIGN_NAME, MAX_ROUTING_LAYER, SCAN_CHAINS,
# SCAN_FIRST, MACRO_ROWS_HALO_X and _Y) and CHECK_ODB.

set failures 0
proc fail {message} {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "FLOORPLAN ok: $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level $::env(DESIGN_NAME)
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# routing layers
set top_layer [dict get {icf_partition M6 ibar_icf M7} $level]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > [string range $top_layer 1 end]} {
        fail "pin [$bterm getName] is on M$layer, above $top_layer"
      }
    }
  }
}

# utilization: cells, taps and macros over the core
set cell_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "ibar_icf"} {
  set core_area [expr {$core_area * 0.75}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
# The tree and hold repair take the placed partition up by 2.6 points (51.5% placed,
# 54.1% after global route in run part-route-5), so the placed partition must stand
# within half a point of 51.4% for the routed one to land at 54%.
if {$level eq "icf_partition" && abs($utilization - 51.4) > 0.5} {
  fail [format "utilization %.1f%%, not within 0.5 of 51.4%%" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# keep-outs: no standard cell within the flow's macro halo of a macro other than a partition
# The macro scripts' placement blockages are as wide as this halo.
set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "icf_partition"} {
    continue
  }
  set box [$macro getBBox]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > [$box xMin] - $keep_out_x && [$cell_box xMin] < [$box xMax] + $keep_out_x &&
        [$cell_box yMax] > [$box yMin] - $keep_out_y && [$cell_box yMin] < [$box yMax] + $keep_out_y} {
      if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] lies in the keep-out of [$macro getName]"
        }
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs of $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um clear"
}

# pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tolerance 200
  if {$y - [$die yMin] < $tolerance} { return south }
  if {[$die yMax] - $y < $tolerance} { return north }
  if {$x - [$die xMin] < $tolerance} { return west }
  if {[$die xMax] - $x < $tolerance} { return east }
  if {abs($y - ([$core yMin] + [$core yMax]) / 2) < $tolerance && $x > ([$core xMin] + [$core xMax]) / 2} { return notch }
  return inside
}
if {$level eq "icf_partition"} {
  set sides {* south}
} else {
  set sides {clk west rst_n west cand_* west batch_* south l1_* notch apb_* north scan_* north test_mode north}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[pin_side $bterm] ne $side} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin $name is on the [pin_side $bterm] side, not $side"
        }
      }
      break
    }
  }
}
if {$misplaced == 0} {
  pass "every pin on its side"
}

# macro orientation and position
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$master eq "icf_partition"} {
    if {$orient ne "R0"} {
      fail "$name is $orient, not R0"
    }
    continue
  }
  if {$orient ni {R0 MY}} {
    fail "$name is $orient: its M4 rails must run east to west"
    continue
  }

  # the pins are on the master's west edge, so MY puts them on the east
  set pins_east [expr {$orient eq "MY"}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level eq "icf_partition"} {
    # the origin is put on the 0.048 um track pitch, so the macro may stand up
    # to one pitch below the edge
    set gap [expr {[$core yMax] - [$box yMax]}]
    if {$gap < 0 || $gap >= 0.048 * [$block getDbUnitsPerMicron]} {
      fail "$name is not flush with the north edge"
    }
    set facing [expr {$pins_east == ($centre < ([$core xMin] + [$core xMax]) / 2)}]
    if {!$facing} {
      fail "$name has its pin edge toward the core's side, away from the logic"
    }
  }
}
pass "[llength $macros] macros checked"

# scan chains: follow each scan input through the SI pins to a scan output,
# searching the buffer trees that repair may have put on a flop's output
proc next_net {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list [[$inst findITerm QN] getNet] 1]
      }
      if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  foreach current $seen {
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list $current 0]
      }
    }
  }
  return {}
}
set first [expr {[info exists ::env(SCAN_FIRST)] ? $::env(SCAN_FIRST) : 0}]
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bit [expr {$first + $chain}]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set steps 0
  set ended 0
  while {$net ne "NULL" && $net ne "" && [incr steps] < 100000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$bit\]"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }
    set step [next_net $net "scan_out\[$bit\]"]
    if {$step eq "" || [lindex $step 0] eq $net} {
      break
    }
    lassign $step net flop
    incr length $flop
  }
  if {!$ended} {
    fail "chain $bit does not reach scan_out\[$bit\] (broken after $length flops)"
  }
  lappend lengths $length
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set total [tcl::mathop::+ {*}$lengths]
if {$total != $flops} {
  fail "the chains hold $total of $flops scan flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 0 && ($longest - $shortest) > 0.02 * $longest} {
  fail "chain lengths [join $lengths {, }] differ by more than 2%"
}
pass "[llength $lengths] chains of [join $lengths {, }]"

if {$failures} {
  puts "FLOORPLAN: $failures failures"
  exit 1
}
puts "FLOORPLAN: clean"
exit 0
