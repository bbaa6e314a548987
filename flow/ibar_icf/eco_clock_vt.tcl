# Clock cells to SLVT on the routed top, sourced by flow/eco.tcl ahead of its
# own swaps (ICF_ECO_PRE_TCL). SLVT shares the footprint and pins, so the
# placement and routing stand as they are.
#
# After the second ECO round the only port registers of clk more than 47 ps
# from the mean at SS were 14 of the input stage's part_data registers under
# clkbuf_leaf_22, 54.2 ps after it (run top-eco-4); at TT and FF they were
# within 36.8 ps. The tree's balance put two HB1 delay cells in front of that
# leaf, clock_balance_825 and clock_balance_1018, which delay nothing else. As
# SLVT they bring the leaf 24.3 ps earlier at SS and 7.9 ps at FF (OpenSTA on
# that run's extraction), where the worst hold from its registers is then
# +4.9 ps at FF (a scan hop).
#
# Environment: ICF_CLOCK_VT_CELLS, the instances to swap.

foreach name $::env(ICF_CLOCK_VT_CELLS) {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 995 "clock Vt: no instance $name"
  }
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    utl::error FLW 996 "clock Vt: $name is [$master getName], not an LVT or RVT cell"
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    utl::error FLW 997 "clock Vt: no SLVT twin of [$master getName]"
  }
  $inst swapMaster $faster
  utl::info FLW 998 "clock Vt: $name [$master getName] to [$faster getName]"
}
