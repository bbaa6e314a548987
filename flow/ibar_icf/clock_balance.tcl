# Clock arrival balance of the core clock, after the clock tree (sourced by
# post_cts.tcl at the top, ahead of the apb_clk delay, the port register balance
# and timing repair).
#
# The tree builder makes one tree for the 70 clock gates and banks and another
# for the 8,852 ungated registers, each balanced on its own, over the L-shaped
# outline whose partitions take no buffer. The registers of clk then arrived from
# 732 to 995 ps at SS and the clock gates from 627 to 732 ps (routed top of run
# top-route-12). Of the 540 setup misses on that route, 531 pass with the launch
# and capture registers at one arrival: in group 1's slot compare the survivor
# buffer's registers came at 836 ps and the batch group's at 703 ps.
#
# Each unit of the tree is brought up to a common target arrival by delay cells
# on its clock input, beside it:
#   - a clock gate of clk, by the mean arrival of the registers under it;
#   - a leaf buffer of the ungated tree, by the mean arrival of its registers;
#   - the buffer that feeds a bank's clock pins, by the pins' arrival;
#   - a partition's clock pin, by the pin's arrival plus the partition's own
#     insertion delay (ICF_PARTITION_CLOCK_INSERTION, ps), so that the
#     partition's registers meet the top's.
# The target is the arrival that all but ICF_CLOCK_BALANCE_TAIL percent of the
# registers reach (default 5); units later than that cannot be made earlier here
# and are listed. A unit within ICF_CLOCK_BALANCE_TOLERANCE ps of the target
# (default 15) is left alone. The delay cells are ICF_PORT_DELAY_CELLS, with their
# delay at SS, chained where one is not enough.

set block [ord::get_db_block]
set balance_tail [expr {[info exists ::env(ICF_CLOCK_BALANCE_TAIL)] ? $::env(ICF_CLOCK_BALANCE_TAIL) : 5.0}]
set balance_tolerance [expr {[info exists ::env(ICF_CLOCK_BALANCE_TOLERANCE)] ? $::env(ICF_CLOCK_BALANCE_TOLERANCE) : 15.0}]
set partition_insertion $::env(ICF_PARTITION_CLOCK_INSERTION)
set balance_cells $::env(ICF_PORT_DELAY_CELLS)
set balance_pin_driver BUFx4_ASAP7_75t_L
set balance_pin_driver_delay 20.0
set balance_root [$block findInst $::env(ICF_CTS_ROOT)]
if {$balance_root eq "NULL"} {
  utl::error FLW 970 "clock balance: $::env(ICF_CTS_ROOT) not found"
}

proc icf_cb_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc icf_cb_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc icf_cb_clock_input {inst} {
  foreach name {A CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the registers under a net, through buffers only
proc icf_cb_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[icf_cb_is_buffer $inst]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[icf_cb_registers [$out getNet]]
      }
    } elseif {[$master isSequential] && ![icf_cb_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    }
  }
  return $found
}

# true when the buffers from this net lead back to the root with no clock gate
proc icf_cb_under_root {net root} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $root} {
      return 1
    }
    if {![icf_cb_is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# units: {kind instance input-iterm {registers or pins} offset}
proc icf_cb_units {root partition_insertion} {
  set block [ord::get_db_block]
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[icf_cb_is_gate $inst]} {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![icf_cb_under_root [$clock getNet] $root]} {
        continue
      }
      set registers [icf_cb_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $registers] > 0} {
        lappend units [list gate $inst $clock $registers 0.0]
      }
    } elseif {[icf_cb_is_buffer $inst]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set net [$out getNet]
      if {![icf_cb_under_root $net $root]} {
        continue
      }
      # a leaf: it drives registers or bank clock pins directly
      set registers {}
      set macro_pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          if {[[$load getMaster] getName] ne "icf_partition"} {
            lappend macro_pins $iterm
          }
        } elseif {[[$load getMaster] isSequential] && ![icf_cb_is_gate $load]} {
          lappend registers $load
        }
      }
      if {[llength $registers] > 0} {
        lappend units [list leaf $inst [$inst findITerm A] $registers 0.0]
      } elseif {[llength $macro_pins] > 0} {
        lappend units [list bank $inst [$inst findITerm A] $macro_pins 0.0]
      }
    } elseif {[$master getName] eq "icf_partition"} {
      set clock [$inst findITerm clk]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend units [list partition $inst [icf_cb_partition_input $clock] [list $clock] $partition_insertion]
      }
    }
  }
  return $units
}

# A partition's delay goes on its clock multiplexer's input from the clk port,
# so that it delays the partition's clock in the functional mode only. Behind
# the multiplexer it delayed the shift clock too, and the partition's scan
# inputs, fed from the top's scan ports, then missed hold in shift by up to
# 280 ps (u_partition1, run top-route-14). Without such a multiplexer the
# partition's clock pin takes the delay.
proc icf_cb_from_clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![icf_cb_is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc icf_cb_partition_input {clock} {
  # through the tree's buffers between the multiplexer and the pin
  set driver [[$clock getNet] getFirstOutput]
  for {set depth 0} {$depth < 40 && $driver ne "NULL" && [icf_cb_is_buffer [$driver getInst]]} {incr depth} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  }
  if {$driver eq "NULL" || ![string match *u_clock_mux_part*/u_mux [[$driver getInst] getName]]} {
    return $clock
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [icf_cb_from_clock_port [$iterm getNet]]} {
      return $iterm
    }
  }
  return $clock
}

# true when a buffer's output also feeds clock buffers, clock gates or blocks
proc icf_cb_drives_units {inst} {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[icf_cb_is_buffer $load] || [icf_cb_is_gate $load] || [[$load getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc icf_cb_arrival {kind members offset} {
  set sum 0.0
  foreach member $members {
    if {$kind eq "bank" || $kind eq "partition"} {
      set pin [get_pins [[$member getInst] getName]/[[$member getMTerm] getName]]
    } else {
      set pin [get_pins [$member getName]/CLK]
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $members] + $offset}]
}

proc icf_cb_measure {units} {
  set result {}
  foreach unit $units {
    lassign $unit kind inst input members offset
    lappend result [icf_cb_arrival $kind $members $offset]
  }
  return $result
}

# register arrivals of clk, every register counted once
proc icf_cb_register_arrivals {units arrivals} {
  set values {}
  foreach unit $units arrival $arrivals {
    lassign $unit kind inst input members offset
    if {$kind eq "gate" || $kind eq "leaf"} {
      foreach member $members {
        lappend values [get_property [get_pins [$member getName]/CLK] arrival_max_rise]
      }
    }
  }
  return [lsort -real $values]
}

proc icf_cb_summary {label units arrivals} {
  foreach kind {gate leaf bank partition} {
    set values {}
    foreach unit $units arrival $arrivals {
      if {[lindex $unit 0] eq $kind} {
        lappend values $arrival
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    utl::info FLW 971 [format "clock balance: %s, %-9s %4d units from %.1f to %.1f ps, mean %.1f ps" \
      $label $kind [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
  }
}

estimate_parasitics -placement
set balance_units [icf_cb_units $balance_root $partition_insertion]
if {[llength $balance_units] == 0} {
  utl::error FLW 972 "clock balance: no unit of the core clock found"
}
set balance_arrivals [icf_cb_measure $balance_units]
icf_cb_summary "before" $balance_units $balance_arrivals
set registers [icf_cb_register_arrivals $balance_units $balance_arrivals]
set index [expr {int(floor((1.0 - $balance_tail / 100.0) * ([llength $registers] - 1)))}]
set balance_target [lindex $registers $index]
utl::info FLW 973 [format "clock balance: %d registers from %.1f to %.1f ps, target %.1f ps" \
  [llength $registers] [lindex $registers 0] [lindex $registers end] $balance_target]

# leaf buffers that also feed other buffers, gates or blocks, found before any
# delay cell goes in (a delay cell in front of a child hides it)
set balance_parents {}
foreach unit $balance_units {
  lassign $unit kind inst
  if {$kind eq "leaf" && [icf_cb_drives_units $inst]} {
    dict set balance_parents [$inst getName] 1
  }
}
utl::info FLW 976 "clock balance: [dict size $balance_parents] leaf buffers also feed the tree below them"
foreach unit $balance_units {
  lassign $unit kind inst input
  if {$kind eq "partition"} {
    utl::info FLW 977 "clock balance: [$inst getName] delayed at [[$input getInst] getName]/[[$input getMTerm] getName]"
  }
}

set balance_added 0
if {![info exists ::env(ICF_CLOCK_BALANCE_MEASURE_ONLY)]} {
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    set updated_units {}
    foreach unit $balance_units arrival $balance_arrivals {
      lassign $unit kind inst input members offset
      set missing [expr {$balance_target - $arrival}]
      if {$missing <= $balance_tolerance} {
        lappend updated_units $unit
        continue
      }
      # a chain of delay cells, longest that fits first; a partition's clock pin
      # is driven by a buffer at the chain's end, since a delay cell there gave
      # twice its listed delay into the pin
      set chain {}
      set pin_driver [expr {$kind eq "partition" && [[$input getInst] getName] eq [$inst getName]}]
      if {$pin_driver} {
        set missing [expr {$missing - $balance_pin_driver_delay}]
      }
      while {$missing > $balance_tolerance && [llength $chain] < 8} {
        set chosen [lindex $balance_cells 0]
        set chosen_delay [lindex $balance_cells 1]
        foreach {cell delay} $balance_cells {
          if {$delay <= $missing} {
            set chosen $cell
            set chosen_delay $delay
          }
        }
        lappend chain $chosen
        set missing [expr {$missing - $chosen_delay}]
      }
      if {$pin_driver} {
        lappend chain $balance_pin_driver
      }
      # beside the unit; beside a partition's clock multiplexer, or beside its
      # clock pin just outside its edge
      lassign [$inst getLocation] x y
      if {$kind eq "partition" && !$pin_driver} {
        lassign [[$input getInst] getLocation] x y
      } elseif {$pin_driver} {
        lassign [$input getAvgXY] ok x y
        set y [expr {$y - 4 * round(0.27 * [$block getDbUnitsPerMicron])}]
      }
      if {$kind eq "leaf" && [dict exists $balance_parents [$inst getName]]} {
        # A leaf buffer that also feeds other buffers of the tree takes the chain
        # on its register side only: on its input the chain delayed the buffers
        # below it too, which had their own chains, and registers under such a
        # pair came 190 ps after the target (return_valid_q in ch01, first tree
        # of run top-route-14).
        set out_net [[$inst findITerm Y] getNet]
        set first 1
        foreach cell $chain {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$balance_added]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set delay_net [odb::dbNet_create $block clock_balance_net_$balance_added]
          $delay_net setSigType CLOCK
          if {$first} {
            [$buffer findITerm A] connect $out_net
            set first 0
          } else {
            [$buffer findITerm A] connect $previous_net
          }
          [$buffer findITerm Y] connect $delay_net
          set previous_net $delay_net
          incr balance_added
        }
        foreach member $members {
          set clock [$member findITerm CLK]
          $clock disconnect
          $clock connect $previous_net
        }
        # later rounds lengthen the chain at its last cell, which feeds only the
        # registers
        lappend updated_units [list leaf $buffer [$buffer findITerm A] $members $offset]
        incr changed
        continue
      }
      foreach cell $chain {
        set net [$input getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$balance_added]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block clock_balance_net_$balance_added]
        $delay_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        $input disconnect
        $input connect $delay_net
        [$buffer findITerm Y] connect $delay_net
        incr balance_added
      }
      lappend updated_units $unit
      incr changed
    }
    set balance_units $updated_units
    if {$changed == 0} {
      break
    }
    global_connect
    estimate_parasitics -placement
    set balance_arrivals [icf_cb_measure $balance_units]
    icf_cb_summary "round $round, $balance_added delay cells" $balance_units $balance_arrivals
  }
}

# units left later than the target, for the run record
set late 0
foreach unit $balance_units arrival $balance_arrivals {
  lassign $unit kind inst input members offset
  if {$arrival > $balance_target + $balance_tolerance} {
    incr late
    if {$late <= 20} {
      lassign [$inst getLocation] x y
      utl::info FLW 974 [format "clock balance: late %-9s %-50s %7.1f ps at (%.1f, %.1f)" $kind [$inst getName] \
        $arrival [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}
global_connect
estimate_parasitics -placement
set registers [icf_cb_register_arrivals $balance_units $balance_arrivals]
utl::info FLW 975 [format "clock balance: %d delay cells; registers from %.1f to %.1f ps; %d units later than the target" \
  $balance_added [lindex $registers 0] [lindex $registers end] $late]
