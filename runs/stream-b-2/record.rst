Stream B with the readout's pick registered a cycle ahead
=========================================================

Run stream-b-1 showed that freeing a batch's slot on the edge that starts its
readout (22d5901) raises bench test rate_stream_b, but the slot's free then came
from the readout's ranking in the same cycle, so that ranking became a
combinational input of every group's survivor stage, and the change was
reverted. This run tries that change again with the readout's choice of the next
group made one cycle before the start and held in four flops.

Change
------

The patch ``readout_pick_ahead.patch`` (against b7c9e23, files
``rtl/icf_batch_readout.sv``, ``rtl/icf_batch_group.sv`` and
``rtl/ibar_icf.sv``) keeps 22d5901's rules and adds the early pick:

- The readout ranks the groups against its pipeline as it will stand after the
  edge, and registers the winner (``pick_q``). A group takes part when it offers
  a batch or when one of its batches closes or fills on that edge.
- Each group sends the readout ``offer_soon`` (a batch closing, or a fill
  foreseen from its survivor stage's registers, with entry 1 dropped when entry
  0 takes the only bank with room) and its short-of-a-slot flag ahead of the
  register, so that the urgency is seen on the cycle that 22d5901 used.
- Into a group the readout sends ``pick_q & !stall`` and ``hold``, both from
  readout flops. Everything in the group that reads them is local.

The patch is not applied on main. Applied, it needs a new layout of the top, and
the specification's Batch table and banks, Readout and Performance sections
would change as 22d5901 changed them, with one further rule for the early pick.

Result
------

``tests/throughput/run.sh`` with the patch, seeds 1 to 15::

  rate stream B: worst window 7952 candidates (seed 14), 9 windows below 8000: FAIL

Seeds 16 to 51 were run from the same bench binary. Over seeds 1 to 51
(306 windows):

.. list-table::
   :header-rows: 1

   * - RTL
     - Worst window
     - Seeds at 8,000 in every window
     - Windows below 8,000
   * - b7c9e23 (main)
     - 7,880 (seed 22)
     - 3
     - 95
   * - 22d5901
     - 7,952 (seed 14)
     - 31
     - 25
   * - patch
     - 7,952 (seed 14)
     - 31
     - 25

Every seed reads the same with the patch as with 22d5901, and a monitor in a
scratch bench found the readout's starts on the same cycles and groups in
rate_stream_b and in tests batch_stall, random, rate_stream_a, workload and
miss, with no pick that started nothing. Hit latency stays 11 cycles and R_OUT
stays 4. ``bash .ci/run`` on a worktree with the patch passed (13 steps, 53
minutes at three cores). Main's figure of 8,000 in every window on 3 of 51 seeds
differs from the 4 of 51 that run workload-sweep-4 gave at 594ae72; the worst
figure, 7,880, is the same.

Timing at placement, top floorplan of main, three threads (main rebuilt this way
repeats top-place-15's database exactly):

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Start
     - End
   * - b7c9e23 (top-place-15)
     - -117.2 ps, 875 endpoints, TNS -37.0 ns
     - +0.4 ps
   * - patch
     - -63.6 ps, 469 endpoints, TNS -9.9 ns
     - +1.1 ps
   * - 22d5901 (stream-b-1, top-place-13 floorplan)
     - -465 ps, 1,565 endpoints
     - -124 ps after 1,800 passes

Before the repair the path into ``pick_q`` had +11.0 ps and ``pick_q`` into a
group +66.8 ps. The worst family is main's: readout stage registers through
``hold`` into a group's placement logic. Measured again after legalization,
the patch reads -19.0 ps on 93 endpoints against -2.2 ps on 7 for main.
Synthesis gives 82,006 cells (main 82,405).

Weaknesses and what was not run
-------------------------------

- Rate: stream B stays below 8,000 on 20 of 51 seeds. The rest of the loss is
  the readout's wait for the group's four-cycle bank spacing and the port's
  two-cycle spacing, as in stream-b-1.
- The urgency flag and the fill foresight leave each group unregistered and
  cross the band to the readout. An earlier form of the foresight had that path
  at -65.8 ps before repair.
- The foresight repeats the group's bank choice, so it is exact only while that
  rule stays as it is. A mutant there (``fill_by_both[3]`` inverted in group
  1's ``offer_soon``) survives: it only costs readout cycles, and no bench check
  sees a pick that starts nothing. An assertion on that would catch it.
- One placement sample each. An intermediate form started at -274.5 ps from an
  unrelated path placed long, so the starting figures carry noise.
- Not run: clock tree, routing, ECO and sign-off with the patch, and any proof
  that the foresight is exact.
