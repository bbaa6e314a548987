Clock tree, global route and detailed route of the top placed in top-place-14
=============================================================================

From the placement of run top-place-14 (RTL 08e24c1),
``make -o part-views -o part-final-views -o top-place top-grt FLOW_CORES=8``
built the clock tree, the shift hold sessions and the global route with its
repair, against the partition's final views of run part-rebuild-3; detailed
route, fill and the GDS followed at 12 threads (``top-final``).

Clock tree (flow/ibar_icf/clock_balance.tcl and port_clock_balance.tcl)::

  clock balance: 1016 delay cells; registers from 762.3 to 896.0 ps; 38 units later than the target
  port clock balance: after 0 delay cells, 869 registers from 763.2 to 896.0 ps around 776.9 ps
  port clock balance: 1 registers more than 47 ps from the mean
  repair after the tree:  final | 2.968 | 5 endpoints at the margin | u_bist_seq/row[5]
  hold after the tree:    final | 8.000 after 2,043 hold buffers

The port register furthest from the mean is bit 335 of the upper broadcast copy
at the west end of ch12 (896.0 ps). Top-route-19 needed 1,725 delay cells and
reached its registers at 981 to 1,070 ps. The shift hold sessions added 44
cells at FF and 18 at SS and ended at +8.0 and +10.4 ps.

Global route ends with no overflow in 19 minutes (top-route-19: 49)::

  M2   39.14%   M3   44.77%   M4   28.70%   M5   23.09%   M6   23.39%   M7   16.38%
  Total          6235685       1692511           27.14%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1158678 um

Repair after global route, on global-route parasitics::

  setup start   -137.7 ps, 280 endpoints, TNS -5.5 ns (u_input_stage/part_data[342])
  setup final    -14.3 ps,  72 endpoints, TNS -0.12 ns (u_batch_readout/u_skid_gate/u_icg/ENA)
  hold final     +7.4 ps after 200 hold buffers

.. list-table::
   :header-rows: 1

   * - After global route
     - top-route-19
     - top-route-20
   * - wire length
     - 1,336,354 um
     - 1,158,678 um
   * - setup after repair
     - -58.7 ps, 589 endpoints, TNS -6.6 ns
     - -14.3 ps, 72 endpoints, TNS -0.12 ns
   * - hold after repair
     - +8.0 ps, 295 buffers
     - +7.4 ps, 200 buffers

Setup is within 2% of the period with no overflow, so the top went on to
detailed routing.

Detailed route, stopped
-----------------------

Detailed routing (``make ... top-final FLOW_CORES=12``) converged slowly and
was stopped during its seventh pass, since the count had stalled::

  pass          0       1       2       3       4       5
  violations    59,731  23,537  22,169  11,676  10,392  10,026
  elapsed       18 min  20 min  14 min  22 min  20 min  17 min

The markers of the fifth pass's report lie almost all at the band's west end::

  16 x 16 um tile at x 0 to 16, y 32 to 48      7,764
  the tile above it (y 48 to 64)                1,374
  x 96 to 112, y 48 to 64 (batch group 1)         501
  rest of the die                                 387

The cells in the first tile take 238 of its 247 um2 (96%): 145 um2 of group
0's survivor buffer, 50 um2 of hold cells of the candidate port and 29 um2 of
the input stage and the port buffers, beside the 459 ``cand_*`` pins of the
west edge. Group 0's buffer stands west of its banks (x 1 to 17 um), squeezed
between them and the pins, and the hold repair after the tree put the
candidate port's hold cells into the same rows. The next placement keeps that
corner for the port: group 0's survivor return anchored east of its banks, or
a partial blockage over the pin rows of the west edge, judged by the cell
density of that tile and by a detailed route of the corner. Not run: fill, the
final report, the GDS and sign-off.

``route_markers.png`` shows the markers of the fifth pass (red) on the placed
top.
