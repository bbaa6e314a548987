# Holds a placed database to what CI needs before routing: every endpoint
# constrained and every name in the mode's SDC found, and, with CHECK_LAYOUT set,
# every macro legally placed and every supply pin connected. Exits 1 on a miss.
# Environment: CHECK_VARS (the flow's vars.tcl), CHECK_ODB, CHECK_SDC.

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

source $::env(CHECK_VARS)
source $::env(ICF_ROOT)/flow/read_liberty_icg.tcl
read_liberty_icg [file join [file dirname $::env(CHECK_ODB)] liberty]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unwrapped_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::unwrapped_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach item $unmatched {
  fail "[file tail $::env(CHECK_SDC)] matches nothing: $item"
}

# unconstrained endpoints and other setup problems. A scan input whose SE is held
# at 0 in this mode is never sampled, so it needs no constraint: in func such a
# pin follows a register whose clock gate the mode holds off (the test bypasses).
set report [file join [file dirname $::env(CHECK_ODB)] check_setup.[file rootname [file tail $::env(CHECK_SDC)]].txt]
check_setup -verbose > $report
set stream [open $report]
set lines [split [string trim [read $stream]] \n]
close $stream
set problems {}
set idle_scan_inputs 0
foreach line $lines {
  set pin_name [string trim $line]
  if {[string match */SI $pin_name]} {
    set enable [get_pins [string range $pin_name 0 end-3]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
      incr idle_scan_inputs
      continue
    }
  }
  if {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    lappend problems $line
  }
}
if {[llength $problems]} {
  fail "check_setup with [file tail $::env(CHECK_SDC)] is not clean:\n[join [lrange $problems 0 20] \n]"
}
if {$idle_scan_inputs} {
  puts "CHECK note: $idle_scan_inputs scan inputs unconstrained with SE held at 0"
}

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  # macros: placed, fixed, inside the core, on the grid, upright or mirrored, apart
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      fail "macro $name is turned ([$inst getOrient]), so its M4 rails miss the M5 straps"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    fail "no macro found"
  }

  # supplies: every supply pin on its net, and both grids whole (cells are not
  # legalized yet, so the grid is checked without them)
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "the $net grid: $message"
    }
  }
}

if {$failures} {
  puts "CHECK: $failures failures"
  exit 1
}
puts "CHECK: clean"
exit 0
