# Port registers of clk brought to their mean clock arrival, after the clock tree
# (sourced by post_cts.tcl at the top, ahead of timing repair).
# The port budgets count from the mean arrival at the registers on port paths,
# and those registers must lie within 5% of the period (47 ps) of that mean at
# every corner. The tree builder balances all registers of clk together, so the
# port registers, which sit at three edges of the L (cand_* at the band's west
# end, batch_* along its south edge, l1_* under the notch), spread by 169 ps
# around their mean (618 to 787 ps at SS, run top-route-7).
# Each round measures every port register's arrival. An early register gets a
# delay cell of its own on its clock pin, beside it, chosen from
# ICF_PORT_DELAY_CELLS by the delay still missing.
# Registers within ICF_PORT_SKEW_TOLERANCE ps of the target are left alone.
# Registers inside the partitions are reached through their clock pins, whose
# arrival the tree sets from the partitions' own insertion delay, and are not
# moved here.

set block [ord::get_db_block]
set port_tolerance [expr {[info exists ::env(ICF_PORT_SKEW_TOLERANCE)] ? $::env(ICF_PORT_SKEW_TOLERANCE) : 20.0}]
set port_patterns $::env(ICF_PORT_SKEW_PORTS)
set delay_cells $::env(ICF_PORT_DELAY_CELLS)

# registers at the named ports, through at most six buffers or inverters (each
# port of these interfaces is registered at the top, Specification, Interfaces)
proc icf_port_cells {net depth inward} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inward && ![$iterm isInputSignal]} {
      continue
    }
    if {!$inward && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && ([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
      foreach other [$inst getITerms] {
        set far [$other getNet]
        if {$far eq "NULL" || $far eq $net || [$far getSigType] ne "SIGNAL"} {
          continue
        }
        if {($inward && [$other isOutputSignal]) || (!$inward && [$other isInputSignal])} {
          lappend found {*}[icf_port_cells $far [expr {$depth - 1}] $inward]
        }
      }
    }
  }
  return $found
}

proc icf_port_register_names {patterns} {
  set names [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    foreach name [icf_port_cells [$bterm getNet] 6 $inward] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc icf_clock_arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}

set port_registers {}
foreach name [icf_port_register_names $port_patterns] {
  set clock_names {}
  foreach clock_object [get_property [get_pins $name/CLK] clocks] {
    lappend clock_names [get_full_name $clock_object]
  }
  if {"clk" in $clock_names} {
    lappend port_registers $name
  }
}
if {[llength $port_registers] == 0} {
  utl::error FLW 960 "port clock balance: no port register of clk found"
}

# The target is the arrival that all but ICF_PORT_SKEW_TAIL percent of the
# registers reach by delay cells alone, less the tolerance; a late register cannot
# be made earlier here (moved a level up the tree, late registers came later
# still, since the level above is a long wire), so the few above the target stay
# where they are and are listed.
proc icf_port_arrivals {registers} {
  set result [dict create]
  foreach name $registers {
    dict set result $name [icf_clock_arrival $name]
  }
  return $result
}

proc icf_port_summary {label port_arrivals} {
  set values [lsort -real [dict values $port_arrivals]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  utl::info FLW 961 [format "port clock balance: %s, %d registers from %.1f to %.1f ps around %.1f ps" \
    $label [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
  return [expr {$sum / [llength $values]}]
}

estimate_parasitics -placement
set port_arrivals [icf_port_arrivals $port_registers]
icf_port_summary "before" $port_arrivals
set ordered [lsort -real -index 1 [lmap {name value} $port_arrivals {list $name $value}]]
foreach entry [concat [lrange $ordered 0 4] [lrange $ordered end-9 end]] {
  lassign $entry name value
  lassign [[$block findInst $name] getLocation] x y
  utl::info FLW 963 [format "port clock balance: %-60s %7.1f ps at (%.1f, %.1f)" $name $value [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set tail [expr {[info exists ::env(ICF_PORT_SKEW_TAIL)] ? $::env(ICF_PORT_SKEW_TAIL) : 3.0}]
set index [expr {int(floor((1.0 - $tail / 100.0) * ([llength $ordered] - 1)))}]
set port_target [expr {[lindex $ordered $index 1] - $port_tolerance}]
utl::info FLW 964 [format "port clock balance: target %.1f ps" $port_target]

set port_delayed 0
if {![info exists ::env(ICF_PORT_BALANCE_MEASURE_ONLY)]} {
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {name arrival} $port_arrivals {
      if {$arrival >= $port_target - $port_tolerance} {
        continue
      }
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      # the delay cells are listed with their delay at SS, shortest first
      set missing [expr {$port_target - $arrival}]
      set chosen [lindex $delay_cells 0]
      foreach {cell delay} $delay_cells {
        if {$delay <= $missing} {
          set chosen $cell
        }
      }
      lassign [$inst getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] port_clock_delay_$port_delayed]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block port_clock_delay_net_$port_delayed]
      $delay_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      $clock_pin disconnect
      $clock_pin connect $delay_net
      [$buffer findITerm Y] connect $delay_net
      incr port_delayed
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    set port_arrivals [icf_port_arrivals $port_registers]
    icf_port_summary "round $round, $port_delayed delay cells" $port_arrivals
  }
}
# the new cells join the supplies, and the parasitics are estimated again after
# it, or repair_timing stops on the pending edits (EST-0104)
global_connect
estimate_parasitics -placement
set port_mean [icf_port_summary "after $port_delayed delay cells" $port_arrivals]
set port_outside 0
dict for {name arrival} $port_arrivals {
  if {abs($arrival - $port_mean) > 47.0} {
    incr port_outside
  }
}
utl::info FLW 962 "port clock balance: $port_outside registers more than 47 ps from the mean"
