# Stitch the scan flops into SCAN_CHAINS chains of equal length by placement. The
# flops are cut into vertical strips of equal count, one a chain, and each chain
# runs away from the scan ports' edge through the west half of its strip and back
# through the east half, so that it starts and ends near its ports. SDFH has only QN, so every
# chain inverts at each flop. With SCAN_FIRST set, chain k uses scan_in and
# scan_out bit SCAN_FIRST + k.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first [expr {[info exists ::env(SCAN_FIRST)] ? $::env(SCAN_FIRST) : 0}]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a port's net past any buffers that the flow put on it
proc port_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_scan"]
    [$block findBTerm $port] connect $net
  }
  return $net
}

# The input pin that finally drives an output port, past the buffers that drive
# nothing else. A repair buffer that also drives logic belongs to that logic: walked
# past, it was moved with the chain's end and took the logic with it (run top-cts-2).
proc port_output_pin {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin $bterm
  while {$net ne "NULL"} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# With ::icf_scan_by_clock set after the tree, the flops of one clock net are kept
# together, so that a chain changes leaf only between groups. Neighbours on
# different leaves, gated or not, missed hold on SI by up to 30 ps at FF.
proc order_by_clock {strip outward inward} {
  set groups [dict create]
  foreach entry $strip {
    set net [[[lindex $entry 2] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $entry
  }
  set centres {}
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set size [llength $members]
    lappend centres [list [expr {$x / $size}] [expr {$y / $size}] $key]
  }
  set centres [lsort -real -index 0 $centres]
  set half [expr {[llength $centres] / 2}]
  set order {}
  foreach {part direction} [list [lrange $centres 0 [expr {$half - 1}]] $outward [lrange $centres $half end] $inward] {
    foreach centre [lsort -real $direction -index 1 $part] {
      lappend order {*}[lsort -integer $direction -index 1 [dict get $groups [lindex $centre 2]]]
    }
  }
  return $order
}

# The clock multiplexer that clocks a flop: its CLK net is traced back through
# the tree's buffers, inverters, delay cells and clock gates.
proc clock_mux_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 200 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match u_clock_mux_* [$driver getName]]} {
      return [lindex [split [$driver getName] /] 0]
    }
    set next "NULL"
    foreach name {A CLK} {
      set input [$driver findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center_of $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# scan ports on the north half: the chains start north and turn in the south
set port_y 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] || [string match {scan_out*} [$bterm getName]]} {
    set box [$bterm getBBox]
    set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2}]
    incr ports
  }
}
set core [$block getCoreArea]
set outward [expr {$ports > 0 && $port_y / $ports > ([$core yMin] + [$core yMax]) / 2 ? "-decreasing" : "-increasing"}]
set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$count * $chain / $chains}]
  set end [expr {$count * ($chain + 1) / $chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  if {[info exists ::icf_scan_by_clock]} {
    set order [order_by_clock $strip $outward $inward]
  } else {
    set order [concat \
      [lsort -integer $outward -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer $inward -index 1 [lrange $strip $half end]]]
  }

  set bit [expr {$first + $chain}]

  # With ICF_SCAN_END_NEAR_PORT, the chain ends on its flop nearest its scan output
  # port: at the top the scan ports get the candidate port's budget in func, and
  # chains that ended in ch12 missed it by up to 870 ps after the tree (run
  # top-cts-2).
  if {[info exists ::env(ICF_SCAN_END_NEAR_PORT)] && $::env(ICF_SCAN_END_NEAR_PORT)} {
    set box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 0
    set best -1
    set index 0
    foreach entry $order {
      set distance [expr {abs([lindex $entry 0] - $px) + abs([lindex $entry 1] - $py)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]
  }

  # A chain starts on a flop of the core clock. Its first flop takes scan_in,
  # whose input delay in the functional modes is referenced to the core clock's
  # tree, so a first flop on apb_clk would make the port a crossing into the APB
  # domain whose bound counts the tree's whole latency: -541 ps after the tree
  # of run top-route-17, on u_apb_regs/g_status[12].u_status_sync/q. The first
  # flop of another clock moves to the front instead, and the APB flop's scan
  # input then comes from a register, as every other crossing does.
  if {[clock_mux_of [lindex $order 0 2]] eq "u_clock_mux_apb"} {
    set index 0
    foreach entry $order {
      if {[clock_mux_of [lindex $entry 2]] ne "u_clock_mux_apb"} {
        break
      }
      incr index
    }
    if {$index < [llength $order]} {
      utl::info FLW 903 "scan: chain $chain would start on [[lindex $order 0 2] getName] (apb_clk); [[lindex $order $index 2] getName] starts it"
      set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }
  }

  set previous [port_input_net $block "scan_in\[$bit\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the chain's end replaces the constant that the RTL put on its scan output
  set port [$block findBTerm "scan_out\[$bit\]"]
  set pin [port_output_pin $block "scan_out\[$bit\]"]
  set old [$pin getNet]
  $pin disconnect

  # A port with no buffer gets one at its pin, so that the last flop never drives the
  # top's wire itself.
  if {$pin eq $port} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin [$buffer findITerm A]
  }
  $pin connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  lappend lengths [llength $order]
}

utl::info FLW 902 "scan: $count flops in $chains chains of [join $lengths {, }]"
