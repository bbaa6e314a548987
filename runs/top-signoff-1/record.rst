Whole sign-off run on the first routed top
==========================================

`signoff run signoff/ibar_icf.toml -j 8` ran every check on the routed top of
top-route-3 (flow at 2cad87f) in 42 minutes. The verdict is FAIL: 17 checks
pass, 11 fail (gatesim, structure, crossings, macros, routing, ir, drc, lvs,
clocks, electrical, record) and two stay open (size, slack). The full summary is
in signoff.txt.

Worst slack by mode and corner, in ps, with the total negative slack in ns::

  func    SS   setup    -701.6 ps TNS   522.20 ns   hold   -133.1 ps TNS   26.18 ns
  func    TT   setup    -560.2 ps TNS    43.76 ns   hold   -142.6 ps TNS   36.17 ns
  func    FF   setup    -480.8 ps TNS    12.53 ns   hold   -155.1 ps TNS   55.17 ns
  shift   SS   setup   -1798.4 ps TNS    89.52 ns   hold   -537.9 ps TNS   45.21 ns
  shift   TT   setup   -1509.7 ps TNS    37.40 ns   hold   -420.1 ps TNS   46.32 ns
  shift   FF   setup   -1355.3 ps TNS    24.63 ns   hold   -352.9 ps TNS   57.61 ns
  capture SS   setup    -701.6 ps TNS   820.80 ns   hold   -133.1 ps TNS   26.30 ns
  capture TT   setup    -560.2 ps TNS   114.60 ns   hold   -142.6 ps TNS   36.53 ns
  capture FF   setup    -480.8 ps TNS    18.70 ns   hold   -155.1 ps TNS   56.05 ns

Other figures: 55,838 router violations, 3,873 DRC markers besides the stock
ones, 745 shorts in the layout trace, clock skew 690 ps, port skew 511 ps (shift),
IR drop 8.85% (61.9 mV) at the banks, 209.9 mW, utilization 60.3% of the core's
bounding box, 60,576 logic cells.

Causes found in the reports:

- Global route had no vertical layer over the partitions. It blocks the top
  routing layer (M7) over any block whose obstructions reach the layer below it,
  so every wire from the band to u_partition1 and u_partition0 crossed
  u_partition2 on M3 or M5, through its obstructions, or ran up the east
  channel. The worst setup paths (cand_data_q[48] to u_partition0) and most
  slew, short and DRC markers follow from this. The same tree routed globally
  with M8 opened at no capacity, which leaves M7 free, gave an overflow of 27,892
  in place of 203,595.
- The banks were counted at the power of their Liberty view (about 6.8 mW each)
  where the specification budgets 1.0 mW, and the drop peaks at the banks.
- The top was placed with the partition's early abstract, whose obstructions
  end 0.14 um lower than the final LEF's (macros).
- Structure and crossings had no entries at the top. Both pass with the entries
  added after this run (run with --only, 2 of 2 checks).
- Every gate-level test stops because cand_ready stays low after the first
  reset, while it rises 135 cycles after a later reset. The cause is not yet
  known.
