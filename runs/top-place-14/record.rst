Top placed with anchored survivor returns and the region under the notch closed
===============================================================================

The top synthesized again at 08e24c1 (the batch groups and readout as at
594ae72) and placed from its floorplan with the settings chosen in run
top-place-13: placement density 0.78, step coefficient 1.02, the survivor
return and age limit registers anchored during global placement, the region
under the notch closed to global placement but for a 13.5 um strip by the
``l1_*`` pins, and the cells left in blockages or above the band moved to what
they connect to (``make top-place FLOW_CORES=8``, after a pass on the RTL of
22d5901 that run stream-b-1 describes).

Global placement converged, with no divergence::

  1118 |   0.0996 |  7.493520e+05 |          |  5.79e-05 |
  [INFO FLW-0956] regions: 876 cells moved out of blockages, partitions and the notch, 53 left

Placement repair, slow corner, placement parasitics::

  top-place-12  final | ... |  -24.942 | ... | -101.1 | 10 | g_group\[0\].u_surv_return/stored_q\[0\]\[60\]$_DFF_P_/D
  top-place-14  0*    | ... | -215.495 | ... | -11019.0 | 360 | g_group\[3\].u_surv_return/g_bank\[1\].read_index_q\[1\]$_SDFFE_PN0P_/D
  top-place-14  final | ... |   +2.864 | ... |      0.0 |   0 | g_group\[3\].u_surv_return/stored_q\[0\]\[65\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Cells, after placement repair
     - top-place-12
     - top-place-14
   * - band
     - 8,947 um2
     - 10,595 um2 (72% of its free area)
   * - under the notch
     - 1,723 um2
     - 871 um2
   * - survivor buffers, 95th percentile of y
     - groups 0 and 3 up to 249 um, group 1 whole under the notch
     - 46, 59, 40 and 66 um, each beside its batch group

The survivor buffer of group 3 stands at the band's east end (x 245 to 257 um),
east of its banks, and its read index and stored heads set the worst slack.
Detailed placement still moved one cell 115.5 um. The clock tree and global
route follow from this placement (run top-route-20).
