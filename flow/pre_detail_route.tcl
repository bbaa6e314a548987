# Before detailed route (PRE_DETAIL_ROUTE_TCL).
# Global route opens the shadow layer above the top routing layer
# (ICF_GRT_SHADOW_LAYER, pre_global_route.tcl) with no capacity, and where its
# overflow is let through a few guides stay on it, which detailed route refuses
# (DRT-0155, four nets in run top-route-8). Each such guide moves to the highest
# routing layer of the same direction.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set moved 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] <= [$top getRoutingLevel]} {
      continue
    }
    set target $top
    while {[$target getDirection] ne [$layer getDirection]} {
      set target [$tech findRoutingLayer [expr {[$target getRoutingLevel] - 1}]]
    }
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL" && [$via_layer getRoutingLevel] > [$top getRoutingLevel]} {
      set via_layer $target
    }
    odb::dbGuide_create $net $target $via_layer [$guide getBox] [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr moved
    utl::info FLW 970 "detailed route: guide of [$net getName] moved from [$layer getName] to [$target getName]"
  }
}
utl::info FLW 971 "detailed route: $moved guides above $::env(MAX_ROUTING_LAYER) moved down"
