# Reads a routed level's extraction after an ECO session has changed some of
# its nets. A changed net has lost its wires, and its old extraction no longer
# fits its pins (a repeated net kept the capacitance of its whole wire), so
# such nets take the placement estimate, and the extraction is read for the
# others only: a copy without them is written in folder and read for each of
# corners (or once, with no corner named).
proc icf_read_parasitics {spef folder {corners {}}} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set unrouted [string map {\\ {}} [$net getName]] 1
    }
  }
  if {[dict size $unrouted] == 0} {
    if {$corners eq ""} {
      read_spef $spef
    }
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    return
  }
  # new nets of the session then take the estimate too, as they are made (with
  # the whole extraction read over the estimate, a buffer on a clock net stopped
  # on EST-0104, so a level with every net routed reads the extraction alone)
  # clock wires as the tree was built (flow/pre_cts.tcl), not at the platform's
  # 51 ohm/um: the leaves moved by flow/ibar_icf/eco_repair.tcl read 80 ps late
  # on that estimate
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set input [open $spef]
  set kept [file join $folder parasitics_[pid].spef]
  set output [open $kept w]
  set skip {}
  set section header
  set dropping 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map"} {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        if {[dict exists $unrouted [string map {\\ {}} $name]]} {
          dict set skip $index 1
        }
      } elseif {[string match {\*D_NET *} $line]} {
        set section body
      }
    }
    if {$section eq "body"} {
      if {[string match {\*D_NET *} $line]} {
        set dropping [dict exists $skip [lindex $line 1]]
        incr dropped $dropping
      }
      if {$dropping} {
        if {[string match {\*END*} $line]} {
          set dropping 0
        }
        continue
      }
    }
    puts $output $line
  }
  close $input
  close $output
  utl::info FLW 986 "parasitics: [dict size $unrouted] nets without wires take the placement estimate; $dropped of them left out of the extraction"
  if {$corners eq ""} {
    read_spef $kept
  }
  foreach corner $corners {
    read_spef -corner $corner $kept
  }
  file delete $kept
}
