# Before the clock tree (PRE_CTS_TCL).
# Clock wires are estimated on M5, which the tree's trunks use, in place of the
# platform's default layer.
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well apart from the registers that they exchange data with. Their
# clock pins come off the net here and join the register tree after it is built
# (post_cts.tcl). ICF_CTS_MACRO_PINS lists master patterns and their clock pins.
set ::icf_detached_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach {pattern pins} $::env(ICF_CTS_MACRO_PINS) {
    if {![string match $pattern [$master getName]]} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 910 "clock pin $pin of [$inst getName] not found or not connected"
      }
      lappend ::icf_detached_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 911 "clock tree: [llength $::icf_detached_clock_pins] macro clock pins taken off for the register tree"

# The clock multiplexers are AO22x1 in the RTL, which drove the top's tree root
# at a 192 ps slew and 127 ps of delay at SS. They are the tree's roots, so they
# are swapped for AO22x2, which has the same pins.
set stronger [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux_*/u_mux [$inst getName]] && [[$inst getMaster] getName] eq "AO22x1_ASAP7_75t_R"} {
    $inst swapMaster $stronger
    utl::info FLW 915 "clock tree: [$inst getName] swapped for AO22x2"
  }
}


# The tree builder clones a clock gate or multiplexer whose loads lie in groups
# far apart (TritonCTS::cloneClockGaters), unless the cell is fixed. At the top it
# cloned the core clock multiplexer and five entry gates of a survivor buffer
# (run top-route-14): the cloned multiplexer drove 2,800 registers on a second
# root, which the clock balance does not reach, and setup read -937 ps after the
# tree. Clock gates and the clock multiplexers are locked in place for the tree
# and placed again after it (post_cts.tcl), so that each keeps all its loads,
# where the level sets ICF_CTS_LOCK_GATERS (the top).
set ::icf_locked_gaters {}
set lock_gaters [expr {[info exists ::env(ICF_CTS_LOCK_GATERS)] && $::env(ICF_CTS_LOCK_GATERS)}]
foreach inst [$block getInsts] {
  if {!$lock_gaters} {
    break
  }
  set name [$inst getName]
  if {([string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_mux_*/u_mux $name])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::icf_locked_gaters $name
  }
}
if {[llength $::icf_locked_gaters] > 0} {
  utl::info FLW 916 "clock tree: [llength $::icf_locked_gaters] clock gates and multiplexers locked against cloning"
}
