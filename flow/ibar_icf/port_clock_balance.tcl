# Port registers of clk brought to their mean clock arrival, after the clock tree
# (sourced by post_cts.tcl at the top, ahead of timing repair).
# The port budgets count from the mean arrival at the registers on port paths,
# and those registers must lie within 5% of the period (47 ps) of that mean at
# every corner. The tree builder balances all registers of clk together, so the
# port registers, which sit at three edges of the L (cand_* at the band's west
# end, batch_* along its south edge, l1_* under the notch), spread by 169 ps
# around their mean (618 to 787 ps at SS, run top-route-7).
# Each round measures every port register's arrival and the mean of them all.
# - An early register gets a delay cell of its own on its clock pin, beside it,
#   chosen from ICF_PORT_DELAY_CELLS by the delay still missing.
# - A late register moves from its leaf net to the net that feeds the leaf
#   buffer, one level up the tree.
# Registers within ICF_PORT_SKEW_TOLERANCE ps of the mean are left alone.
# Registers inside the partitions are reached through their clock pins, whose
# arrival the tree sets from the partitions' own insertion delay, and are not
# moved here.

set block [ord::get_db_block]
set tolerance [expr {[info exists ::env(ICF_PORT_SKEW_TOLERANCE)] ? $::env(ICF_PORT_SKEW_TOLERANCE) : 20.0}]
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

set registers {}
foreach name [icf_port_register_names $port_patterns] {
  set clock_names {}
  foreach clock_object [get_property [get_pins $name/CLK] clocks] {
    lappend clock_names [get_full_name $clock_object]
  }
  if {"clk" in $clock_names} {
    lappend registers $name
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 960 "port clock balance: no port register of clk found"
}

set delayed 0
set lifted 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set sum 0.0
  foreach name $registers {
    set arrival [icf_clock_arrival $name]
    dict set arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set values [lsort -real [dict values $arrivals]]
  utl::info FLW 961 [format "port clock balance: round %d, %d registers from %.1f to %.1f ps around %.1f ps" \
    $round [llength $registers] [lindex $values 0] [lindex $values end] $mean]
  set changed 0
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$arrival < $mean - $tolerance} {
      # the delay cells are listed with their delay at SS, shortest first
      set missing [expr {$mean - $arrival}]
      set chosen [lindex $delay_cells 0]
      foreach {cell delay} $delay_cells {
        if {$delay <= $missing} {
          set chosen $cell
        }
      }
      lassign [$inst getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] port_clock_delay_$delayed]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block port_clock_delay_net_$delayed]
      $delay_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      $clock_pin disconnect
      $clock_pin connect $delay_net
      [$buffer findITerm Y] connect $delay_net
      incr delayed
      incr changed
    } elseif {$arrival > $mean + $tolerance} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf [$driver getInst]
      if {![string match BUF* [[$leaf getMaster] getName]] && ![string match HB* [[$leaf getMaster] getName]]} {
        continue
      }
      set upper [[$leaf findITerm A] getNet]
      if {$upper eq "NULL"} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $upper
      incr lifted
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
set sum 0.0
set values {}
foreach name $registers {
  set arrival [icf_clock_arrival $name]
  lappend values $arrival
  set sum [expr {$sum + $arrival}]
}
set values [lsort -real $values]
utl::info FLW 962 [format "port clock balance: %d delay cells, %d registers lifted a level; %d registers from %.1f to %.1f ps around %.1f ps" \
  $delayed $lifted [llength $registers] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $registers]}]]
global_connect
