ibar_icf placement trial: the survivor buffer of group 0 under the notch
=======================================================================

Flow at 15c185b with one change in the fences hook (``fences_trial.diff``, not
landed), 7 threads, from the floorplan and pin placement of run top-route-10.
Compared at the placement repair (3_6) with run top-route-10's own placement.

Cause looked at
---------------

At top-route-10's placement (ideal clocks, placement parasitics, SS) the 46
failing endpoints are all slot compares of the batch groups, the worst
``g_group[0].u_batch_group/entry_match_q[0][28]`` at -64.5 ps, then group 1 at
-13.1 ps. The worst path starts at ``g_group[0].u_surv_return/g_bank[0].read_index_q[1]``
in the band (110.2, 20.8 um), climbs through five BUFx12f to the region under
the notch (152.1, 219.2 um), passes the buffer's read mux at (128.2, 243.8 um)
and comes back down through two more to the compare at (38.3, 47.3 um): about
400 ps of the path are wire and repeaters.

The global placer split group 0's survivor buffer: 1,463 cells in the band
(316 entry flops, the read and write indices, the bank and count registers),
899 under the notch (268 entry flops, the other bank's indices, the credit
registers) and 245 in the east channel. Group 1's buffer stands wholly under
the notch (2,479 cells), and groups 2 and 3 wholly in the band.

Trial
-----

After global placement, every cell of the survivor buffers of groups 0 and 1
outside the region under the notch (x from 129.6 um, y 187.9 to 221.9 um) moved
into it, the band's box mapped onto the region's; detailed placement spread
them (2,231 cells moved, legalised with at most 107 um of displacement, as
before)::

                          top-route-10      trial
  repair start            -268.5 ps         -1,112.6 ps  (surv_credit[0] of group 0)
  violating endpoints     141               355
  repair end              -46.6 ps          -345.6 ps after 1,300 passes (count_q[4] of group 0), stopped

Group 0's credit and count registers now stand 150 to 250 um from
``u_partition0``'s pins and from the batch group's take logic in the band, so
the buffer's other side became the long path. Moving the buffer as a whole in
either direction only moves the long wire (into the band it cost 280 ps in run
top-route-8, run b). The trial was stopped and the change left out; the
placement of top-route-10 goes on to the clock tree.

Also seen: in both runs the global placer stops on a divergence (GPL-0324) and
reverts to its iteration 346 with 19.3% overflow, which detailed placement
then legalises. A buffer whose two sides are 200 um apart needs a register
stage on one of them, which is an RTL change with its own review.
