icf_partition placed on its 113.4 x 113.4 um core (die 114.48 um square)
========================================================================


The RTL was frozen into a snapshot for the run, since it was still changing.
Global placement, resizing, detailed placement and repair at the slow corner
with ideal clocks, 5% derates and 28 ps setup uncertainty; flow SDC is the
functional one with test_mode and scan_en left free.

::

  stage                 worst slack ps   TNS ps   hold ps
  3_5 detailed place        +40.3           0       -
  3_6 repair_timing         +36.7           0     +15.3

Per mode on 3_6 (flow/report_modes.tcl, placement parasitics, slow corner):
see modes.txt. Cells 31152 + 1859 taps, of which 6117 SDFHx1 LVT and 5650 SLVT
(18.1%); utilization 53.4% (cells, taps and macros over the core).
Scan: 6117 flops in 8 chains of 764 or 765. check_floorplan.tcl: clean.
Two runs of the same inputs at 8 threads gave the same database hashes at
every stage (2_1 dc0d2846, 3_5 9bc97580, 3_6 e2810058).

Worst path: g_lane[1].u_lane/t_valid through u_issue into
u_replay/pick_valid[0], 20 cells and 853 ps (worst_path_func.txt).
Not checked here: clock tree, hold with a built tree, the fakeram pins' hold.
