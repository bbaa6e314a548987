# partition pins, all on the south edge, grouped by interface from west to east
# in the order the top's channels expect them

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_left [expr {[$core xMin] / double($dbu)}]
set edge_right [expr {[$core xMax] / double($dbu)}]

set groups {
  candidates {cand_valid* cand_data* cand_credit*}
  core {clk rst_n}
  survivors {surv_*}
  miss {miss_*}
  fill {fill_*}
  control {init_done bist_*}
  test {scan_en test_mode scan_in* scan_out*}
}

# each group's share of the edge follows its pin count
set total 0
dict for {group patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  dict set members $group $names
  incr total [llength $names]
}

set gap 1.0
set usable [expr {$edge_right - $edge_left - $gap * ([dict size $groups] + 1)}]
set x [expr {$edge_left + $gap}]
dict for {group names} $members {
  set width [expr {$usable * [llength $names] / double($total)}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x [expr {$x + $width}]]
  set x [expr {$x + $width + $gap}]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
