# Trim of surplus hold cells on the routed top, sourced by flow/eco.tcl ahead of
# its Vt swaps (ICF_ECO_PRE_TCL).
#
# The hold repairs after the tree and at global route worked on estimated
# parasitics, and some of their cells hold far more than the routed layout
# needs while their paths miss setup (flow/ibar_icf/hold_surplus.tcl gives the
# case). A cell goes when, in every mode at both corners, the worst hold slack
# through it less its own delay stays at least ICF_ECO_TRIM_HOLD_MARGIN ps
# (default 18: the flow's hold margin of 8 ps and 10 ps for the wire that the
# removal leaves and for the estimated parasitics of the merged net), and its
# worst setup slack in the functional mode at SS is under ICF_ECO_TRIM_SETUP ps
# (default 10), so that only cells on paths that need the time go. The tables
# come from one session a mode and corner (ICF_ECO_SURPLUS_DIR, one file each);
# a cell missing from any table, or marked "keep" in one, stays.
#
# Removing one cell lowers the hold slack of every other cell on its paths, so
# at most one cell goes for each worst hold endpoint named in the tables; the
# cell with the largest delay at SS is taken first on the worst setup paths.
#
# The merged nets lose their wires and are routed again with the hold cells that
# eco_hold.tcl adds: the incremental global route starts here.

set block [ord::get_db_block]
set trim_margin [expr {[info exists ::env(ICF_ECO_TRIM_HOLD_MARGIN)] ? $::env(ICF_ECO_TRIM_HOLD_MARGIN) : 18.0}]
set trim_setup [expr {[info exists ::env(ICF_ECO_TRIM_SETUP)] ? $::env(ICF_ECO_TRIM_SETUP) : 10.0}]
set surplus_dir $::env(ICF_ECO_SURPLUS_DIR)

set tables [lsort [glob -nocomplain [file join $surplus_dir *.txt]]]
set expected {}
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    lappend expected [file join $surplus_dir $mode.$corner.txt]
  }
}
foreach table $expected {
  if {$table ni $tables} {
    utl::error FLW 986 "eco trim: hold surplus table [file tail $table] missing from $surplus_dir"
  }
}

# cell -> {count keep setup_ss delay_ss endpoints ok}
set cells {}
foreach table $expected {
  set f [open $table]
  while {[gets $f line] >= 0} {
    lassign $line name mode corner slack delay endpoint setup
    if {![dict exists $cells $name]} {
      dict set cells $name [dict create count 0 keep 0 setup "" delay_ss 0.0 endpoints {} ok 1]
    }
    set entry [dict get $cells $name]
    dict incr entry count
    if {$slack eq "keep"} {
      dict set entry keep 1
    } elseif {$slack ne "-"} {
      if {$slack - $delay < $trim_margin} {
        dict set entry ok 0
      }
      dict lappend entry endpoints $endpoint
      if {$corner eq "slow"} {
        dict set entry delay_ss [expr {max([dict get $entry delay_ss], $delay)}]
      }
    }
    if {$mode eq "func" && $corner eq "slow"} {
      dict set entry setup $setup
    }
    dict set cells $name $entry
  }
  close $f
}

set candidates {}
dict for {name entry} $cells {
  set setup [dict get $entry setup]
  if {[dict get $entry count] != [llength $expected] || [dict get $entry keep] || ![dict get $entry ok]
      || $setup eq "" || $setup eq "-" || $setup >= $trim_setup || [llength [dict get $entry endpoints]] == 0} {
    continue
  }
  lappend candidates [list $setup [dict get $entry delay_ss] $name [lsort -unique [dict get $entry endpoints]]]
}
# worst setup first, then the largest delay (lsort keeps the order of equals)
set candidates [lsort -real -index 1 -decreasing $candidates]
set candidates [lsort -real -index 0 $candidates]

set used {}
set chosen {}
foreach candidate $candidates {
  lassign $candidate setup delay name endpoints
  set free 1
  foreach endpoint $endpoints {
    if {[dict exists $used $endpoint]} {
      set free 0
      break
    }
  }
  if {!$free || [$block findInst $name] eq "NULL"} {
    continue
  }
  foreach endpoint $endpoints {
    dict set used $endpoint 1
  }
  lappend chosen $name
}
utl::info FLW 987 "eco trim: [dict size $cells] hold cells in the tables, [llength $candidates] with surplus in every mode and corner on paths under $trim_setup ps of setup, [llength $chosen] chosen"

report_worst_slack -max
report_tns

# The routing is read through the flow's wrapper of global_route
# (PRE_GLOBAL_ROUTE_TCL), with the partitions read as core cells and the shadow
# layer open, as global route made it. On the top's routed database the
# incremental route stopped on loading the stored guides, with or without the
# wrapper (GRT-0703, run top-route-18), so with ICF_ECO_FULL_GRT = 1 the ECO
# routes every net globally once its edits are made (eco_hold.tcl), and
# detailed route then routes only the nets that have lost their wires.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [info commands ::icf_global_route] eq ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set ::icf_eco_full_grt [expr {[info exists ::env(ICF_ECO_FULL_GRT)] && $::env(ICF_ECO_FULL_GRT)}]
remove_fillers
if {!$::icf_eco_full_grt} {
  global_route -start_incremental
}
set ::icf_eco_incremental 1
set ::icf_eco_trimmed_nets {}
if {[llength $chosen] > 0} {
  # the nets on both sides, to find the one that stands after the removal
  set sides {}
  foreach name $chosen {
    set inst [$block findInst $name]
    lappend sides [list $name [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
  }
  # remove_buffers takes instance names, and strips every buffer when it gets
  # none; the list is not empty here
  remove_buffers {*}$chosen
  set removed 0
  foreach side $sides {
    lassign $side name in_net out_net
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    incr removed
    foreach net_name [list $in_net $out_net] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        lappend ::icf_eco_trimmed_nets $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "eco trim removed $name"
  }
  utl::info FLW 988 "eco trim: $removed hold cells removed, [llength $::icf_eco_trimmed_nets] nets to route again"
}

report_worst_slack -max
report_worst_slack -min
report_tns
