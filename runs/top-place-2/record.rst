ibar_icf placed after the top was reduced
=========================================

The top was synthesized and placed again from the RTL of commit 63cae33, with the
survivor buffers banked, the readout's output FIFO replaced by an output register
and a skid entry, and ``batch_ready`` loading only those. The partition's timing
view came from the partition placed in the same run (part-place-3) with its clock
tree. Slow corner, ideal clocks at the top, 5% derates and 28 ps setup
uncertainty.

::

  run           cells    taps   SLVT            flops    WNS ps   TNS ps     hold ps
  top-place-1   88,601   6,788  19,038 (21.5%)  11,925   -165.2   -93,447    +31.9
  top-place-2   66,700   6,788  11,630 (17.4%)  11,220    -23.1       -93.7  +26.1

Global placement again stopped at an overflow of 0.194 (GPL-0999, reverted to
iteration 1052), and utilization is 82.4% of the L, so the band and the east
channel are still fuller than planned. The worst setup path is the batch group's
one-cycle loop, from a column count to the free-slot valid register
(worst_path_func.txt). The shift mode misses by 1,146 ps because ``scan_en``
reaches every SE pin unbuffered while the flow holds it by case analysis; the
fix is to leave ``scan_en`` free in the flow's SDC so that repair buffers it.

Repair resized 138 scan flops to SDFHx4 SLVT, against the rule that flops stay LVT
or RVT. The floorplan check (check_floorplan.txt) is clean: routing up to M7,
keep-outs clear, pins on their sides, 8 chains of 1,398 or 1,399.

Not run: clock tree, routing, hold at the fast corner, the top's own timing with a
propagated clock.
