Top global placement trials: step coefficient, anchors and the region under the notch
=====================================================================================

Trials on the synthesis and pin placement of run top-place-12 (RTL 594ae72),
each a global placement in a flow variant of its own from the same
``3_2_place_iop.odb``, and for the promising ones detailed placement and
placement repair, at four to six threads. The pictures colour the batch groups
(light) and survivor buffers with their return registers (dark) by group: red
0, green 1, yellow 2, purple 3.

Cause
-----

The global placer sees 16,576 um2 of free area once the partitions, banks,
notch and the soft blockages of the channels are taken out, and 12,163 um2 of
movable cells, 73%. In run top-place-12 it diverged at an overflow of 0.19
(``GPL-0324``) and went back to that snapshot, so about a fifth of the cell
area still overlapped when detailed placement took over::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0603842, HPWL increase: 30.0842%.
  [WARNING GPL-0999] Revert to iter:  350 overflow: 0.192 HPWL: 1004349251

A survivor buffer hangs between its return registers and its batch group with
about as many wires on either side, so where the placer put it was decided by
the band's overflow: group 1's stood whole under the notch and group 2's under
``u_partition2``, 90 um from its batch group. Cells that the density force
pushes into the notch or a partition stay there, since the force is flat inside
a filled region, and the legaliser then moves them up to 126 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Density, step coefficient
     - Anchors, region under the notch
     - Global placement
     - Placement repair, start and end
   * - top-place-12
     - 0.70, 1.05
     - none, open
     - reverted at overflow 0.192
     - -420.2 ps, then -24.9 ps on 10 endpoints (TNS -0.10 ns)
   * - e1, e2
     - 0.70, 1.05 (e2 without timing-driven mode)
     - none, open
     - GPL-0307 without the revert; reverted at 0.237
     - not run
   * - e3
     - 0.70, 1.05
     - none, closed
     - overflow 0.099; 1,100 cells in the notch
     - -1,387 ps at group 3's survivor buffer, stopped
   * - e4
     - 0.70, 1.05
     - return registers, closed
     - overflow 0.099; 1,400 cells in the notch
     - -1,660 ps, stopped; with the stray cells moved to their unit's middle -875 ps (a split age counter), stopped
   * - e7, e8, e80, e86, e9, e10
     - 0.70 to 0.86, 1.05
     - with and without
     - GPL-0307 in four, reverted in one, overflow 0.75 after 1,600 iterations in e9
     - not run
   * - e11
     - 0.70, 1.02
     - none, open
     - overflow 0.099; survivor buffers 1 and 3 whole under the notch
     - not run
   * - e12
     - 0.70, 1.02
     - return and age limit registers, open
     - overflow 0.100; buffers with their groups, but 4,287 cells of group 3's slot state and parts of groups 1 and 2 under the notch (``global_placed_notch_open.png``)
     - not run
   * - e13
     - 0.70, 1.02
     - both, closed
     - overflow 0.100; 600 cells in the notch
     - -616 ps at a split age counter, stopped
   * - e78m
     - 0.78, 1.02
     - both, closed
     - overflow 0.0995, 465 cells in the notch and partitions (``global_placed.png``)
     - see below
   * - e82m
     - 0.82, 1.02
     - both, closed
     - reverted at 0.192
     - not run

From the global placement of e78m, three ways of moving the stray cells before
detailed placement::

  e78p  stray cells in blockages to the middle of what they connect to         -489.9 ps -> -123.0 ps, 1 endpoint
  e78q  the band's units above the band counted as strays too                  -349.8 ps ->   -4.6 ps, 1 endpoint (TNS -4.6 ps)
  e78r  as e78q, with the nearest enclosing unit as the fall-back               -350.1 ps ->   -2.0 ps, 2 endpoints (TNS -3.9 ps)

The one endpoint left in both is group 3's survivor read index. With e78q's
rules the survivor buffers and return registers stand beside their banks
(the 95th percentile of y is under 60 um for every group but group 3's buffer,
whose few cells above the band the stray rule then moves). The flow takes the
settings of e78m and the rules of e78r, with a second pass for chains of placer
buffers added. The flow run with these settings is top-place-14. A first pass of it on the
RTL of 22d5901, which freed a slot at the readout's start, started placement
repair at -465 ps on 1,565 endpoints, and that change was reverted (run
stream-b-1).

Not measured in these trials: the clock tree and global route.
