Clock tree and global route of the top placed in top-place-15
=============================================================

From the placement of run top-place-15 (commit 1915ca1, the rows by the
candidate pins closed to global placement),
``make -o part-views -o part-final-views -o top-place top-grt FLOW_CORES=14``
built the clock tree, the shift hold sessions and the global route with its
repair.

Clock tree::

  clock balance: 1039 delay cells; registers from 770.8 to 882.2 ps; 25 units later than the target
  port clock balance: after 0 delay cells, 867 registers from 770.8 to 882.2 ps around 784.7 ps
  repair after the tree:  final | -0.496 | TNS -0.5 ps | 2 endpoints | g_group[1].u_batch_group/key_q[1][30]
  hold after the tree:    final | +5.9 ps after 20 hold buffers (top-route-20: 2,043)

Cell area in the 16 um tiles of the west corner after the tree: 88.7 and
134.1 um2 of 247.4 (top-route-20, after its repair at global route: 238.2 in
the first). Batch group 1's tile (x 96 to 112 um, y 48 to 64 um) holds 207.3
of 256.0 um2.

Global route ends with no overflow::

  M2   37.78%   M3   43.57%   M4   28.48%   M5   23.71%   M6   24.59%   M7   16.31%
  Total          6235769       1679799           26.94%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1147502 um

Repair after global route, on global-route parasitics::

  setup start   -37.5 ps, 221 endpoints, TNS -1.7 ns (g_group[0].u_batch_group/entry_match_q[0][11])
  setup final   +10.6 ps, no failing endpoint (g_group[2].u_surv_return/stored_q[0][41])
  hold final    +5.5 ps after 381 hold buffers (short of the 8 ps margin, met)

.. list-table::
   :header-rows: 1

   * - After the repair at global route
     - top-route-20
     - top-route-21
   * - setup
     - -14.3 ps, 72 endpoints
     - +10.6 ps
   * - wire length
     - 1,158,678 um
     - 1,147,502 um

The database is 5_1_grt.odb of this run. Not yet run: detailed route (which
stalled in the west corner in run top-route-20), the ECO and sign-off.
