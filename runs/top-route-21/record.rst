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

Detailed route
--------------

``make -o part-views -o part-final-views -o top-place -o top-cts -o top-grt
top-final FLOW_CORES=12`` routed 5_1_grt.odb to 6_final (127 minutes, 27.5 GB
peak). Violations after each pass::

  54,640  14,894  13,801  2,847  1,599  1,168  836  663  559  496
     165     112      84     69     61     57   41   41   24   14
      14       2       1      1      1      1    1    1    1    0

The west corner that stalled top-route-20 at 10,026 after pass 5 routed with
the rest. The route ends with 982,425 um of wire and 1,128,099 vias.

.. image:: routed.png

Sign-off of this route before the ECO, ``signoff run signoff/ibar_icf.toml -D
layout=base -j 4 --out build/signoff/ibar_icf_base`` (the function checks
included), failed. Lock, placement, size, design, structure, equiv, grid, LVS,
coverage, parasitics, corners, bench, macros, power, gatesim and rtl passed.
The misses::

  slack  setup/func/SS  -30.4 ps, 69 of 29,862 endpoints, TNS -0.47 ns, g_group[1].u_batch_group/open_q[8] to entry_same_q
         hold/func/FF   -38.5 ps, 20 endpoints, u_l1_unit/fill_out_data[14] to fill_data_q[0][14]
         hold/func/TT   -24.0 ps, 4 endpoints; SS -6.5 ps, 1 endpoint
         hold/shift/FF  -39.6 ps, 10 endpoints, scan_in[23] to u_partition2/scan_in[7]; SS -27.8 ps, 23 endpoints
         output_setup/shift/SS  -120.7 ps, 18 of 391 endpoints, apb_paddr[7] to apb_prdata[10]
  electrical  slew/func/SS  98 pins over, worst 0.528 ns at u_broadcast_upper/q[40]/SI (15 at TT, 14 at FF)
  ir     VDD 2.48%, VSS 1.84% (the tool item)
  crossings  the entry for the APB command request at scan_out matched nothing

The fill_data_q misses come from 158 ps of skew between the L1 unit's fill
output registers, on a short branch of the register tree, and fill_data_q[0],
whose leaf hangs behind a BUFx16f wire buffer. The capacitance rows and the M2
short of top-eco-2 no longer fail. In this layout no APB register ends a top
scan chain, so the crossing entry was removed from the configuration. The ECO
that follows is run top-eco-3.
