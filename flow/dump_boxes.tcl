# instance boxes of a placed level for its picture: kind and corners in um
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(BOXES_OUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind [expr {[string match fake* [$master getName]] ? "memory" : "partition"}]
  } elseif {[string match TAP* [$master getName]]} {
    set kind tap
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
close $out
