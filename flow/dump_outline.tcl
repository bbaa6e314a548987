# outline, notch, macros and port pins of a floorplan for its outline picture, in um
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(OUTLINE_OUT) w]

proc corners {box} {
  global unit
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {$value / double($unit)}]]
  }
  return [join $values]
}

set die [$block getDieArea]
puts $out "die [corners $die]"
puts $out "core [corners [$block getCoreArea]]"

# the notch is the hard blockage in the die's north-east corner
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    puts $out "notch [corners $box]"
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind [expr {[string match fake* [$master getName]] ? "memory" : "partition"}]
  puts $out "$kind [$inst getName] [$inst getOrient] [corners [$inst getBBox]]"
}

# one line a pin shape: port, direction, layer, corners
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts $out "unplaced [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [corners $box]"
    }
  }
}
close $out
