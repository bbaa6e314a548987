Top placed again with a higher placement density
================================================

Run top-place-11 showed the band's units synthesized to about 61% of its free
area on the RTL of 594ae72, and the global placer, held to 0.65, moved whole
survivor buffers under the notch. ``PLACE_DENSITY`` was raised to 0.70 so that
the band can hold its units at synthesis with room for the repair's growth, and
the top was placed again from its floorplan (``make top-place FLOW_CORES=8``,
same synthesis and pins).

Placement repair::

  top-place-11  final | 17 | 2302 | 83 | 14 | 69 | +0.0% | -245.722 | -100165.7 | -7411.6 | 302 | g_group[0].u_surv_return/stored_q[0][43]
  top-place-12  final | 13 | 1266 | 22 |  1 | 31 | +0.0% |  -24.942 |  -90027.0 |  -101.1 |  10 | g_group[0].u_surv_return/stored_q[0][60]

A timing session on the repaired placement (slow corner, func, placement
parasitics) reads -46.7 ps, TNS -0.54 ns. The worst endpoints are group 3's slot
state (the fill that now closes a full batch at its last table update), group
0's stored survivor heads and the BIST sequencer's row counter.

.. list-table::
   :header-rows: 1

   * - Region
     - top-place-11
     - top-place-12
   * - band, cell area
     - 8,742 um2
     - 8,947 um2
   * - under the notch, cell area
     - 2,040 um2
     - 1,723 um2

Batch group 1 now stands in the band (95th percentile of y 69 um, against
204 um). The survivor buffer of group 1 stands whole under the notch, as in run
top-place-10, where its input side is a register-to-register wire. Those of
groups 0 and 3 are still split: a few bit slices of group 0's buffer stand at up
to 249 um and about half of group 3's at 219 um (``placed.png``).

The clock tree and global route follow from this placement.
