ibar_icf placed, clock tree and global route, with the upper broadcast copy's inverters left in the band
=====================================================================================================

Flow at 15c185b (the configuration of run top-route-9), rebuilt from an empty
build folder: synthesis and placement at 7 threads, global route at 8. The
partition was routed again in the same session, and its final views were not
yet written when the top's clock tree started, so the tree and global route
read the partition's early views, from its clock tree; the floorplan read its
early abstract (the final abstract did not exist). Stopped after global route,
without detailed route, for the overflow below.

Placement and clock tree
------------------------

::

  placement repair              -268.5 ps at its start, -46.6 ps after (g_group[0] slot compare)
  after the tree, before repair -264.2 ps setup, -92.3 ps hold
  after repair                  -103.3 ps setup (TNS -5.77 ns), +6.0 ps hold (flow)
  hold buffers                  2,179

  clock group partition       4 pins  min   519.4  mean   532.3  max   542.9  spread   23.4 ps
  clock group bank           16 pins  min   696.6  mean   713.4  max   747.1  spread   50.6 ps
  clock group port          853 pins  min   700.0  mean   712.2  max   741.1  spread   41.1 ps
  clock group gated        3203 pins  min   589.9  mean   668.6  max   740.5  spread  150.6 ps
  clock group ungated      7989 pins  min   652.6  mean   688.6  max   845.4  spread  192.8 ps

The global placer stopped on a divergence (GPL-0324) and went back to its
iteration 346 at 19.3% overflow; detailed placement legalised the rest. The
placement differs from top-route-9's (-63.0 ps there after the repair). The
survivor buffer of group 0 lies split between the band and the region under
the notch (run top-place-9).

Global route
------------

Ten passes, overflow let through (``grt_excerpt.txt``)::

  overflow (tracks)   M2 1,136  M3 1,314  M4 1,527  M5 24,522  M6 6,061  M7 55,666  total 90,226
  overflowing gcells  16,158: 11,553 over u_partition2, 2,964 over u_partition1,
                      1,164 in ch12, 240 over u_partition3, 142 in the east channel, 21 in the band

(top-route-9: 384.) ``congestion.png`` draws them in red over the placement
after the tree.

Cause
-----

The nets that overflow most are the candidate bits of ``u_partition0`` and
``u_partition1`` (``net15401``: 115 gcells), each driven from a buffer in the
band at y = 65 um and loaded by the two partitions' pins at y = 199 and 328 um.
The upper broadcast copy's 448 registers stand in their ch12 fence, but 432 of
their 448 output inverters stayed in the band: timing-driven global placement
keeps the buffers that it inserts, and one stood between each inverter and the
partition pins (``place15404`` after ``u_broadcast_upper/_866_``), so the
fence's rule, which takes along an output inverter only when it drives partition
pins alone, left it out. Each bit then ran from ch12 down to the band and back
up across ``u_partition2``, which leaves the top only M7, and global route
spilled onto the shadow layer there.

Change for the next run (top-route-11): an output inverter also goes along when
it reaches the partition pins through such buffers, and the buffers go with it
(flow/ibar_icf/fences.tcl). On this run's global placement that rule takes 880
inverters and buffers along with the 448 registers, where 16 went before.

Detailed route was not started.
