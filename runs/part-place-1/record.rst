icf_partition placed on a 124.2 x 124.2 um core
===============================================


The core was sized as the architecture's sketch does: synthesized cells plus
the scan swap plus 15% for the tree and repair, with the SRAMs, at 54%:
(4953 + 444) x 1.15 + 2127 = 8334 um2, / 0.54 = 15433 um2.

::

  stage                 WNS ps   TNS ps   hold   util
  3_5 detailed place     -34.2   -116.3   0 viol 44.6%
  3_6 repair_timing       +1.9      0     0 viol 44.6%
  cells 31163 + 2019 taps, SLVT 9827 (31.5% of cells)

Utilization at placement was 44.6%, so the core was resized to hold the cells
as placed at 54%: 4761 um2 cells + 59 taps + 2127 macros = 6947 um2, / 0.54 =
12865 um2, 113.4 um square (2100 sites by 420 rows). The database of this run
was overwritten by the next; no picture was kept.
