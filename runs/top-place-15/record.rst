The candidate pins' corner kept for the port
============================================

Detailed route of run top-route-20 stalled near 10,000 violations, 9,138 of
them in two 16 um tiles at the band's west end by the ``cand_*`` pins, whose
cells filled 96% of the rows after the tree's hold repair. Two trials from the
floorplan and pins of run top-place-14 (flow variants at six threads each, each
through placement repair) measured the cell area in the corner tiles after
global placement:

.. list-table::
   :header-rows: 1

   * - Tile (x, y in um)
     - top-place-14
     - f1: rows x < 11.3 um above the banks' keep-out closed
     - f2: group 0's return registers anchored 8 um east of its banks
   * - 0.5 to 16, 32 to 48
     - 173.5 of 247.4 um2
     - 73.0
     - 173.1
   * - 0.5 to 16, 48 to 64
     - 194.8
     - 70.4
     - 201.9
   * - 96 to 112, 48 to 64
     - 197.6
     - 202.7
     - 192.4
   * - placement repair, start and end
     - -215.5 ps, then +2.9 ps
     - -117.2 ps (875 endpoints), then +0.4 ps
     - -241.7 ps, then +6.1 ps

Anchoring group 0's return registers elsewhere does not move its survivor
buffer out of the corner, while closing the corner's rows to global placement
does, at no cost to placement repair. The flow now closes those rows
(``ICF_WEST_KEEPOUT`` = 10.8 um, flow/ibar_icf/channels.tcl), and the stray rule
moves the port buffers that global placement leaves there to their registers.
The tile of batch group 1 (x 96 to 112 um), which held 501 markers, stays at
about 78% and is not changed by either trial.

The flow run with the setting followed (``make top-place FLOW_CORES=12``,
commit 1915ca1) and repeated trial f1 exactly: the same global placement
(overflow 0.1000, HPWL 7.842587e+05, 1,779 cells moved, 47 left) and the same
repair::

  0*    | -117.241 | -91581.8 | -37005.7 | 875 | g_group\[3\].u_batch_group/entry_match_q\[0\]\[24\]$_DFF_P_/D
  final |   +0.369 | -90000.0 |      0.0 |   0 | g_group\[0\].u_surv_return/count_q\[4\]$_SDFF_PN0_/D

After the repair the two corner tiles hold 73.7 and 74.2 um2, and the band
10,592 um2. Detailed placement still moved one cell 113.5 um. ``placed.png`` is
this placement after its repair. Not yet measured: the corner's density after
the tree's hold repair, global route and detailed route.
