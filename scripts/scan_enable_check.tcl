# Proof for the setup false path from scan_in in the functional and capture
# modes (Specification, Timing exceptions): there scan_en is held at 0, and
# every scan flop's SE pin and every partition's scan_en pin must follow
# scan_en through buffers and an even number of inverters only. (A clock gate's
# SE decides only whether its clock runs, not what a flop takes.) Then no flop takes its scan input in those modes, and nothing
# that enters at scan_in is captured. A pin driven from anything else fails the
# check.
#
# Usage: openroad -exit -no_splash scripts/scan_enable_check.tcl
# Environment: CHECK_ODB (database of the level), CHECK_PORT (default scan_en).

set port_name [expr {[info exists ::env(CHECK_PORT)] ? $::env(CHECK_PORT) : "scan_en"}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block findBTerm $port_name] eq "NULL"} {
  puts "FAIL: no port $port_name"
  exit 1
}

# the source of a net through buffers and inverters: {port inversions} or {cell-pin -1}
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $inversions]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "undriven [$net getName]" -1]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName] ($master)" -1]
    }
    if {$net eq "NULL"} {
      return [list "unconnected input of [$inst getName]" -1]
    }
  }
  return [list "more than 64 stages" -1]
}

set checked 0
set failed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name]} {
    set pin_name SE
  } elseif {[$master isBlock] && [$inst findITerm $port_name] ne "NULL"} {
    set pin_name $port_name
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    continue
  }
  incr checked
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set found [list "unconnected" -1]
  } else {
    set found [source_of $net]
  }
  lassign $found source inversions
  if {$source ne $port_name || $inversions % 2 != 0} {
    incr failed
    if {$failed <= 20} {
      puts "FAIL: [$inst getName]/$pin_name follows $source with $inversions inversions"
    }
  }
}
puts "scan enable: $checked pins checked, $failed not following $port_name"
if {$checked == 0 || $failed > 0} {
  exit 1
}
puts "PASS"
