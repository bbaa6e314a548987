ibar_icf clock tree experiments on the placement of top-route-7
===============================================================

The clock tree was built again on the saved placement of top-route-7
(3_place.odb) with different settings of the tree builder, each in a session of
its own (4 threads), and read before any repair with placement parasitics, the
clock wires estimated on M5, both corners loaded. Clock arrival by group of
clock pins at their latest (report_clock_groups.tcl), in ps::

  settings                       ports          gated          ungated        setup    hold
  flow's (top-route-7)           710-787 (76)   614-850 (236)  706-842 (136)  -181.4   -201.3
  + -obstruction_aware           the same in every figure
  + sink clusters 30, 80 um      692-762 (70)   587-824 (237)  670-876 (206)  -178.3   -202.2
  macro clusters 2 gates, 60 um  711-775 (64)   626-779 (153)  706-842 (136)  -179.7   -157.4

The tree builder reports -balance_levels as obsolete (CTS-0132), so it did
nothing in the earlier runs. It puts the 70 clock gates on a tree of their own
as macro sinks, by default in clusters of up to 4 gates and 233 um across
(CTS-0029), which spread the gated registers by 236 ps. Clusters of at most 2
gates within 60 um cut that to 153 ps and hold before repair from -201 to
-157 ps; setup was unchanged. Larger sink clusters of the registers made the
ungated spread worse. The flow now uses the macro clusters of 2 and 60 um.

The port registers were then brought to their mean by the new step
port_clock_balance.tcl on the tree of top-route-7 (a delay cell on each early
register's clock pin, a level up the tree for a late one)::

  [INFO FLW-0961] port clock balance: round 0, 318 registers from 553.1 to 698.0 ps around 692.7 ps
  [INFO FLW-0962] port clock balance: 22 delay cells, 0 registers lifted a level; 318 registers from 676.7 to 698.0 ps around 694.7 ps

That test found 318 registers, since the tree there already carried hold
buffers deeper than two cells at the ports; the step now follows up to six
buffers or inverters from each port.
