Top placed on the batch group with the park queue
=================================================

The top was synthesized and placed from an empty build folder on a new machine
(``make top-place FLOW_CORES=8``) with the RTL of 594ae72: the park queue, the
slot freed on its first-row read and the full batch offered from its last table
update (specification, section Batch table and banks). The partition views are
the early ones from its clock tree, rebuilt on the same machine.

Synthesis grew. Each batch group maps to 10,684 cells (1,350 um2), and the top
to 82,405 cells; sign-off's size check read 76,215 cells on the RTL of run
top-route-18 and 85,455 on the first form of the queue (c9f2e95), whose
placement repair ended at -77.0 ps (250 endpoints, group 0's slot compare). The
second form chooses head word 0's slot match after both sources are compared
and saved about 1,800 cells a group.

Placement repair on 594ae72::

  final | 17 | 2302 | 83 | 14 | 69 | +0.0% | -245.722 | -100165.7 | -7411.6 | 302 | g_group[0].u_surv_return/stored_q[0][43]

The worst paths lie inside the survivor buffers of groups 0 and 3 and in the
BIST sequencer, not in the batch groups: a path from the survivor return
register to a stored head of group 0 spends 233 ps on one buffered wire. The
units' cell positions (5th, 50th and 95th percentile, um) show why:

.. list-table::
   :header-rows: 1

   * - Unit
     - x
     - y
   * - survivor buffer, group 0
     - 3 / 54 / 144
     - 2 / 13 / 196
   * - survivor buffer, group 3
     - 236 / 250 / 256
     - 5 / 198 / 218
   * - batch group 1
     - 112 / 146 / 171
     - 27 / 55 / 204
   * - batch group 3
     - 211 / 233 / 253
     - 21 / 54 / 210

The band (y below 66 um) holds 8,742 um2 of cells and the region under the
notch 2,040 um2, against the specification's region budget of about 8,035 and
732 um2 at synthesis. The batch groups now take about 5,400 um2 against the
budget's 4,745, which puts the band near 59% at synthesis, and the global placer
spilled the overflow, whole survivor buffers among it, into the region under the
notch, 150 um from the groups that they feed (``placed.png``: band at the
bottom, the region under the notch above ``u_partition3``).

Not routed. The next step is the floorplan: a region budget for the larger
groups within the outline goal, with the survivor buffers kept beside their
groups, judged again at placement.
