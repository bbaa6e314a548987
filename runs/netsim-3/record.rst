Own netlist scripts on the first routed top
===========================================

The three netlist simulations ran on the top's final netlist of top-route-3
(6_final.v) with the partition's netlist after its ECO (part-eco-2), as
make signoff runs them (excerpts.txt)::

  script                   result                                         time
  scan shift simulation    PASS: 40 chains, activity window written       23 s
  BIST simulation          PASS: the stuck cell reads BIST_FAIL 000200    97 s
  four-state simulation    PASS                                           34 s

The shift activity (build/netsim/scan/shift_window.vcd) feeds the shift IR
script. Flat timing and the IR scripts did not run on this netlist.
