# Second ECO round on the routed top, at one corner in a session of its own,
# ahead of the routed ECO (flow/eco.tcl), which reads the functional constraint
# only. After the first round (run top-eco-3) the top missed, on its extracted
# parasitics:
# - shift setup by 124 ps on the APB read, apb_paddr to apb_prdata through the
#   register decode: the port pins stand some 230 um north of the registers, and
#   each apb_prdata driver took its whole wire alone (0.23 ns of wire delay);
# - the slew limit on long nets that one driver took alone: scan nets from the
#   north edge to the shift hold cells at the partitions' scan inputs (1.19 ns
#   over 475 um) and scan hops between the broadcast registers (0.53 ns);
# - shift hold by 24 ps on scan hops and crossings into the APB registers,
#   whose clock comes about 145 ps after the core registers' in shift mode.
#
# ICF_REPAIR_STEPS names the steps, taken in this order: clocks, wires, slew,
# setup, hold.
# - wires and slew: each net that crosses a path under ICF_REPAIR_SETUP_MARGIN
#   ps of setup (wires), or that drives a pin over its slew limit (slew), gets
#   repeaters (ICF_REPAIR_BUFFER) no more than ICF_REPAIR_SEGMENT um apart on
#   the way to its far loads; near loads (ICF_REPAIR_NEAR um) stay on the
#   driver, and the far ones get a buffer of their own beside it, on a path
#   only where they lie farther than a segment;
# - setup: the cells of those paths move to SLVT (flops and macros keep their Vt);
#   wires and setup go in rounds, up to four, until no path under the margin
#   changes;
# - hold: a delay cell (ICF_REPAIR_HOLD_CELL) in front of each endpoint under
#   ICF_REPAIR_HOLD_MARGIN ps of hold, one at a time until it meets the margin,
#   where the endpoint is a partition pin, an output port, a flop's scan input
#   (timed in shift mode only), or the data input of a synchronizer's first
#   stage (an asynchronous crossing in the functional mode); the net into each
#   new delay cell gets repeaters as in the wires step where it is long.
# - clocks: port registers of clk whose clock arrives more than
#   ICF_REPAIR_PORT_LATE ps after the port registers' mean (the L1 fill port's
#   registers under one leaf, 63 ps at SS against the 47 ps allowed) have their
#   leaf buffer taken onto a neighbouring clock net of the same tree, within
#   ICF_REPAIR_NEAR um of it, whose driver's output comes earlier, where that
#   brings the registers nearest the mean, and the leaf moves to SLVT; and each clock pin over
#   ICF_REPAIR_CLOCK_SLEW ps whose driver stands farther than ICF_REPAIR_NEAR um
#   away gets a buffer (ICF_REPAIR_CLOCK_BUFFER) beside the driver (a clock
#   balance delay cell drove a broadcast register 75 um away at a 133 ps slew at
#   TT);
# New cells are placed among the locked cells, and their nets lose their wires,
# for the ECO to route.
#
# Environment: ICF_REPAIR_VARS (vars.tcl), ICF_REPAIR_ODB (read and written
# again), ICF_REPAIR_SDC, ICF_REPAIR_CORNER (slow or fast), ICF_REPAIR_SPEF,
# ICF_REPAIR_STEPS, ICF_REPAIR_SETUP_MARGIN, ICF_REPAIR_HOLD_MARGIN (ps),
# ICF_REPAIR_SEGMENT, ICF_REPAIR_NEAR (um), ICF_REPAIR_BUFFER, ICF_REPAIR_HOLD_CELL,
# ICF_REPAIR_PORT_LATE, ICF_REPAIR_CLOCK_SLEW (ps), ICF_REPAIR_CLOCK_BUFFER and
# ICF_PORT_SKEW_PORTS (config.mk, the ports whose registers the tree balances).

source $::env(ICF_REPAIR_VARS)
source $::env(ICF_ROOT)/flow/read_liberty_icg.tcl
set corner $::env(ICF_REPAIR_CORNER)
read_liberty_icg [file join [file dirname $::env(ICF_REPAIR_ODB)] liberty_$corner] \
  $::env([string toupper $corner]_LIB_FILES)
read_db $::env(ICF_REPAIR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ICF_REPAIR_SDC)
set_propagated_clock [all_clocks]

# the extraction of the first round's route, for the nets that still hold their wires
source $::env(ICF_ROOT)/flow/read_parasitics.tcl
icf_read_parasitics $::env(ICF_REPAIR_SPEF) [file dirname $::env(ICF_REPAIR_ODB)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set steps $::env(ICF_REPAIR_STEPS)
# margins in the constraint's time unit (ps on this kit)
set unit [expr {1e-12 / [sta::time_ui_sta 1.0]}]
set setup_margin [expr {$::env(ICF_REPAIR_SETUP_MARGIN) * $unit}]
set hold_margin [expr {$::env(ICF_REPAIR_HOLD_MARGIN) * $unit}]
set segment $::env(ICF_REPAIR_SEGMENT)
set near $::env(ICF_REPAIR_NEAR)
set buffer_cell $::env(ICF_REPAIR_BUFFER)
set hold_cell $::env(ICF_REPAIR_HOLD_CELL)
set prefix eco_repair_$corner
utl::info FLW 970 "repair: [file tail $::env(ICF_REPAIR_SDC)] at $corner, steps $steps"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set ::icf_serial 0

proc icf_odb_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# the odb terminal of an STA pin name: an instance pin or a port
proc icf_term {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    return $port
  }
  set slash [string last / $name]
  set inst [icf_odb_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc icf_term_xy {term} {
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the macros and partitions, where no cell can stand
set ::icf_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::icf_blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set icf_core_x0 [expr {[$core xMin] / double($dbu) + 1}]
set icf_core_y0 [expr {[$core yMin] / double($dbu) + 1}]
set icf_core_x1 [expr {[$core xMax] / double($dbu) - 1}]
set icf_core_y1 [expr {[$core yMax] / double($dbu) - 1}]
# the standard cell rows, which leave out the notch of the L
set ::icf_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::icf_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc icf_free {x y} {
  foreach box $::icf_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 0.5 && $x < $x1 + 0.5 && $y > $y0 - 0.5 && $y < $y1 + 0.5} {
      return 0
    }
  }
  foreach box $::icf_rows {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + 0.5 && $x < $x1 - 0.5 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# a point, or one up to 3 um beside it, where a cell can stand; else empty
proc icf_free_near {point} {
  lassign $point x y
  foreach d {0 1 -1 2 -2 3 -3} {
    foreach candidate [list [list [expr {$x + $d}] $y] [list $x [expr {$y + $d}]]] {
      if {[icf_free {*}$candidate]} {
        return $candidate
      }
    }
  }
  return {}
}

proc icf_clear_point {point} {
  for {set round 0} {$round < 4} {incr round} {
    lassign $point x y
    set moved 0
    foreach box $::icf_blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} {
        set options [list [list [expr {$x - $x0 + 2}] [expr {$x0 - 2}] $y] [list [expr {$x1 - $x + 2}] [expr {$x1 + 2}] $y] \
                          [list [expr {$y - $y0 + 2}] $x [expr {$y0 - 2}]] [list [expr {$y1 - $y + 2}] $x [expr {$y1 + 2}]]]
        set options [lmap option $options {
          lassign $option distance nx ny
          expr {$nx > $::icf_core_x0 && $nx < $::icf_core_x1 && $ny > $::icf_core_y0 && $ny < $::icf_core_y1 ? $option : [continue]}
        }]
        if {$options eq ""} {
          return $point
        }
        lassign [lindex [lsort -real -index 0 $options] 0] distance nx ny
        set point [list $nx $ny]
        set moved 1
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  return $point
}

# count points spaced evenly on a rectilinear way from a to b that keeps clear
# of the macros: first leg upright, or first leg across, or else straight
proc icf_way_points {a b count} {
  lassign $a x0 y0
  lassign $b x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  foreach order {upright across straight} {
    set points {}
    set clear 1
    for {set k 1} {$k <= $count} {incr k} {
      set s [expr {$length * $k / ($count + 1.0)}]
      set f [expr {$k / ($count + 1.0)}]
      switch $order {
        upright {
          if {$s <= $dy} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $s : -$s)}]]
          } else {
            set point [list [expr {$x0 + ($x1 > $x0 ? $s - $dy : $dy - $s)}] $y1]
          }
        }
        across {
          if {$s <= $dx} {
            set point [list [expr {$x0 + ($x1 > $x0 ? $s : -$s)}] $y0]
          } else {
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $s - $dx : $dx - $s)}]]
          }
        }
        straight {
          set point [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        }
      }
      set near_point [icf_free_near $point]
      if {$near_point eq ""} {
        set clear 0
      } else {
        set point $near_point
      }
      lappend points $point
    }
    if {$clear} {
      return $points
    }
  }
  # the route may cross a macro above its own layers, but a cell cannot stand
  # on one: each point inside a macro goes to its nearest edge
  set points [lmap point $points {icf_clear_point $point}]
  utl::warn FLW 971 "repair: no way clear of the macros from $a to $b; repeaters on the straight line, moved to the macros' edges"
  return $points
}

# a buffer on net at location, for the given loads (STA pins) or, with none, for
# every load; returns the net behind it, which holds probe (one of its loads)
# (a new cell can take its module's name prefix, so it is not looked up by name)
proc icf_insert {net cell location loads probe} {
  set name $::prefix\_[incr ::icf_serial]
  puts [format "repair: %s (%s) on %s at (%.1f, %.1f)" $name $cell [$net getName] {*}$location]
  set old_driver [[$probe getNet] getFirstOutput]
  if {$loads eq ""} {
    insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
      -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $cell -location $location \
      -buffer_name $name -net_name ${name}_net
  }
  # with loads named, the buffer drives a new net with them; with none, it comes
  # between the driver and the net, which keeps the loads
  set behind [$probe getNet]
  if {$behind eq "NULL" || [$behind getFirstOutput] eq $old_driver} {
    utl::error FLW 985 "repair: no buffer was inserted on [$net getName]"
  }
  return $behind
}

proc icf_sta_pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# repeaters on a net toward its loads beyond the near distance
set ::icf_repeated {}
proc icf_repeat {net split} {
  if {$net eq "NULL" || [dict exists $::icf_repeated [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  dict set ::icf_repeated [$net getName] 1
  set driver [$net getFirstOutput]
  set driver_xy {}
  if {$driver ne "NULL"} {
    set driver_xy [icf_term_xy $driver]
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_xy [icf_term_xy $bterm]
      }
    }
  }
  if {$driver_xy eq ""} {
    return 0
  }
  lassign $driver_xy dx dy
  set far {}
  set near_count 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [icf_term_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $::near} {
      lappend far $iterm
    } else {
      incr near_count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lassign [icf_term_xy $bterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $::near} {
        lappend far $bterm
      } else {
        incr near_count
      }
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  # the far loads' centre and spread
  set sx 0.0
  set sy 0.0
  foreach term $far {
    lassign [icf_term_xy $term] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set count [expr {int(ceil($distance / $::segment)) - 1}]
  if {$count < 1 && !$split} {
    return 0
  }
  set added 0
  set current $net
  set far_ports [lmap term $far {expr {[string match *dbBTerm* $term] ? $term : [continue]}}]
  if {($near_count > 0 && ($split || $count >= 1)) || ($split && $count < 1)} {
    # the far loads get a buffer of their own beside the driver (for a net over
    # the slew limit that is shorter than a segment, that buffer takes the wire
    # from a weak driver, such as a hold delay cell)
    set pins {}
    foreach term $far {
      if {![string match *dbBTerm* $term]} {
        lappend pins [get_pins [icf_sta_pin_name $term]]
      }
    }
    if {[llength $far_ports] > 0 || [llength $pins] == 0} {
      utl::warn FLW 972 "repair: [$net getName] has near loads and far ports; left alone"
      return 0
    }
    set current [icf_insert $current $::buffer_cell $driver_xy $pins [lindex $far 0]]
    incr added
  }
  if {$count >= 1} {
    set points [icf_way_points $driver_xy [list $cx $cy] $count]
    foreach point $points {
      # each buffer takes every load of the net behind it
      if {[llength $far_ports] > 0 && [$current getBTerms] ne ""} {
        set current [icf_insert $current $::buffer_cell $point "" [lindex $far 0]]
      } else {
        set pins [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? [get_pins [icf_sta_pin_name $iterm]] : [continue]}}]
        set current [icf_insert $current $::buffer_cell $point $pins [lindex $far 0]]
      }
      incr added
    }
  }
  utl::info FLW 973 "repair: [$net getName] [format %.0f $distance] um to [llength $far] far loads, $added buffers"
  return $added
}

# the port registers, found as flow/ibar_icf/port_clock_balance.tcl finds them
# at the tree (that hook runs its balance when sourced, so its two finders are
# repeated here)
proc icf_port_cells {net depth inward} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {($inward && ![$iterm isInputSignal]) || (!$inward && ![$iterm isOutputSignal]) || [$master isBlock]} {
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
    foreach name [icf_port_cells [$bterm getNet] 6 [expr {[$bterm getIoType] eq "INPUT"}]] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc icf_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc icf_arrival {iterm} {
  return [get_property [get_pins [icf_sta_pin_name $iterm]] arrival_max_rise]
}

set clock_nets {}
set ::icf_leaf_moves {}
if {"clocks" in $steps} {
  set late_limit [expr {$::env(ICF_REPAIR_PORT_LATE) * $unit}]
  set registers {}
  foreach name [icf_port_register_names $::env(ICF_PORT_SKEW_PORTS)] {
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_full_name $clock}]
    if {"clk" in $clocks} {
      dict set registers $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
  }
  if {[dict size $registers] == 0} {
    utl::error FLW 984 "repair: no port register of clk in [file tail $::env(ICF_REPAIR_SDC)]; the clocks step needs the functional constraint"
  }
  set sum 0.0
  dict for {name arrival} $registers {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $registers]}]
  utl::info FLW 980 [format "repair: %d port registers of clk, mean clock arrival %.1f ps" [dict size $registers] $mean]
  # the leaf buffers of the late ones, with their registers' worst lateness
  set leaves {}
  dict for {name arrival} $registers {
    if {$arrival - $mean > $late_limit} {
      set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
      # a clock balance delay cell stays, for the slew part below
      if {$leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        set leaf_name [[$leaf getInst] getName]
        if {![dict exists $leaves $leaf_name] || [dict get $leaves $leaf_name] < $arrival} {
          dict set leaves $leaf_name $arrival
        }
      }
    }
  }
  # the clock nets' loads by place, for the neighbours of each leaf
  set clock_loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        lappend clock_loads [list $net {*}[icf_term_xy $iterm]]
      }
    }
  }
  dict for {leaf_name latest} $leaves {
    set leaf [$block findInst $leaf_name]
    set input [$leaf findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set now_net [$input getNet]
    set now_out [icf_arrival [$now_net getFirstOutput]]
    lassign [icf_term_xy $input] lx ly
    set best ""
    set best_miss [expr {$latest - $mean}]
    set seen {}
    foreach entry $clock_loads {
      lassign $entry net x y
      if {$net eq $now_net || [dict exists $seen [$net getName]] || abs($x - $lx) + abs($y - $ly) > $near} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      set clocks [lmap clock [get_property [get_pins [icf_sta_pin_name $driver]] clocks] {get_full_name $clock}]
      if {"clk" ni $clocks} {
        continue
      }
      set gain [expr {$now_out - [icf_arrival $driver]}]
      set miss [expr {abs($latest - $gain - $mean)}]
      if {$gain > 0 && $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      utl::warn FLW 981 [format "repair: leaf %s, %.1f ps late, has no earlier clock net within reach" $leaf_name [expr {$latest - $mean}]]
      continue
    }
    # made at the end of the session: an edit by odb leaves the estimated
    # parasitics out of date, which stops the resizer's commands (EST-0104)
    lappend ::icf_leaf_moves [list $leaf $input $best]
    dict set clock_nets [$now_net getName] $now_net
    dict set clock_nets [$best getName] $best
    utl::info FLW 982 [format "repair: leaf %s, %.1f ps late, from %s to %s (%.1f ps from the mean by the drivers' outputs)" \
      $leaf_name [expr {$latest - $mean}] [$now_net getName] [$best getName] $best_miss]
  }
  # clock pins over the slew limit far from their driver
  set slew_limit [expr {$::env(ICF_REPAIR_CLOCK_SLEW) * $unit}]
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [icf_term_xy $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [icf_term_xy $iterm] x y
      # the clock pins of registers, as the clock slew limit counts them
      # (the partitions' clock pins are left alone: the top's tree is balanced to them)
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock]} {
        continue
      }
      if {abs($x - $dx) + abs($y - $dy) > $near &&
          [get_property [get_pins [icf_sta_pin_name $iterm]] slew_max_rise] > $slew_limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] > 0} {
      dict set slow_nets [$net getName] [list $net $far [list $dx $dy]]
    }
  }
  dict for {name entry} $slow_nets {
    lassign $entry net far location
    set pins [lmap iterm $far {get_pins [icf_sta_pin_name $iterm]}]
    set out [icf_insert $net $::env(ICF_REPAIR_CLOCK_BUFFER) $location $pins [lindex $far 0]]
    $out setSigType CLOCK
    dict set clock_nets [$net getName] $net
    dict set clock_nets [$out getName] $out
    utl::info FLW 983 "repair: clock net $name, [llength $far] register clock pins over the slew limit far from the driver, a buffer beside it"
  }
}

# the paths under the setup margin, several to each endpoint, since the APB read
# reaches each prdata bit from every address bit
proc icf_setup_paths {margin} {
  return [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 20 -unique_paths_to_endpoint]
}

proc icf_repeat_nets {nets} {
  set repeaters 0
  dict for {name entry} $nets {
    lassign $entry net split
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      continue
    }
    incr repeaters [icf_repeat $net $split]
  }
  return $repeaters
}

if {"slew" in $steps} {
  # the nets of each pin over its slew limit
  set nets {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[string match *VIOLATED* $line]} {
      set term [icf_term [lindex $line 0]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set nets [[$term getNet] getName] [list [$term getNet] 1]
      }
    }
  }
  utl::info FLW 974 "repair: [icf_repeat_nets $nets] repeaters on [dict size $nets] nets over the slew limit"
}

# wires and setup, in rounds until no path under the margin changes
for {set round 0} {$round < 4 && ("wires" in $steps || "setup" in $steps)} {incr round} {
  set changed 0
  if {"wires" in $steps} {
    # the nets of every path under the setup margin; only far loads count here,
    # since a buffer for near ones adds its own delay to the path
    set nets {}
    foreach path_end [icf_setup_paths $setup_margin] {
      foreach point [get_property $path_end points] {
        set term [icf_term [get_full_name [get_property $point pin]]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          dict set nets [[$term getNet] getName] [list [$term getNet] 0]
        }
      }
    }
    set repeaters [icf_repeat_nets $nets]
    incr changed $repeaters
    utl::info FLW 987 "repair: round $round, $repeaters repeaters on [dict size $nets] nets of paths under the setup margin"
  }
  if {"setup" in $steps} {
    set swapped 0
    foreach path_end [icf_setup_paths $setup_margin] {
      foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash < 0} {
          continue
        }
        set inst [icf_odb_inst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
          continue
        }
        set faster [[ord::get_db] findMaster ${stem}SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          puts "repair swap [$inst getName] [$master getName]"
          incr swapped
        }
      }
    }
    incr changed $swapped
    utl::info FLW 975 "repair: round $round, $swapped cells of paths under the setup margin to SLVT"
  }
  report_worst_slack -max
  if {$changed == 0} {
    break
  }
}

if {"hold" in $steps} {
  set inserted 0
  set skipped {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      set term [icf_term $name]
      if {$term eq "NULL"} {
        dict set skipped $name "not found"
        continue
      }
      if {[string match *dbBTerm* $term]} {
        set net [$term getNet]
        if {[$net getFirstOutput] eq "NULL"} {
          dict set skipped $name "no driver"
          continue
        }
        insert_buffer -net [$net getName] -buffer_cell $hold_cell -location [icf_term_xy $term] \
          -buffer_name ${prefix}_hold_$inserted -net_name ${prefix}_hold_net_$inserted
      } else {
        set inst [$term getInst]
        set master [$inst getMaster]
        set mterm [[$term getMTerm] getName]
        set allowed [expr {[$master isBlock] || ([$master isSequential] && $mterm eq "SI") ||
                           ([$master isSequential] && $mterm eq "D" && [string match *sync*/stage1_reg* [$inst getName]])}]
        if {!$allowed} {
          dict set skipped $name "not a partition pin, scan input or synchronizer's first stage"
          continue
        }
        set feed [$term getNet]
        insert_buffer -net [$feed getName] -load_pins [list $pin] -buffer_cell $hold_cell \
          -location [icf_term_xy $term] -buffer_name ${prefix}_hold_$inserted -net_name ${prefix}_hold_net_$inserted
        # a hold cell at the far end of a long net takes the whole wire alone
        # (1.49 ns of slew at a synchronizer's scan input, in a trial of this
        # step): that wire gets repeaters, and the next pass measures hold again
        dict unset ::icf_repeated [$feed getName]
        icf_repeat $feed 0
      }
      incr inserted
      incr changed
    }
    utl::info FLW 976 "repair: hold pass $pass, $changed cells"
    if {$changed == 0} {
      break
    }
  }
  dict for {name reason} $skipped {
    utl::warn FLW 977 "repair: $name left under the hold margin ($reason)"
  }
  utl::info FLW 978 "repair: $inserted hold cells at $corner"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the leaf moves of the clocks step, and each moved leaf to SLVT, which shares
# its footprint
foreach move $::icf_leaf_moves {
  lassign $move leaf input best
  $input disconnect
  $input connect $best
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$leaf getMaster] getName] -> stem] && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
    $leaf swapMaster [[ord::get_db] findMaster ${stem}SL]
  }
}

set unrouted {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set unrouted [$net getName] $net
    }
  }
}
dict for {name net} $clock_nets {
  dict set unrouted $name $net
}
dict for {name net} $unrouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 979 "repair: $added cells at $corner, [dict size $unrouted] nets lose their wires"

if {[llength $::icf_leaf_moves] == 0} {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
}
write_db $::env(ICF_REPAIR_ODB)
