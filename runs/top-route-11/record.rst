ibar_icf placed, clock tree and global route with the broadcast inverters in their fence
=======================================================================================

Flow at 2968a22: top-route-10's configuration with the fence rule of that run's
record, from its floorplan; placement and the tree at 7 threads, global route
at 8. The tree read the partition's early views (its final views were written
while the tree ran). Stopped after global route: its overflow is let through
and setup is 176 ps short, so detailed route was not started.

Placement
---------

The ch12 fence now holds 1,593 registers, inverters and buffers (635 in
top-route-10), the ch01 fence 200 (160). The placed wire length fell from
1,001,548 to 865,974 um (HPWL before legalisation), and the placement repair
ended at -40.7 ps (top-route-10: -46.6 ps), again on group 0's slot compare.

Clock tree
----------

::

  before repair   -335.4 ps setup, -141.0 ps hold
  after repair    -228.1 ps setup (scan_in[38] to an APB status synchronizer's SI,
                  a flow-constraint path in the path-delay group), +7.1 ps hold
  hold buffers    2,165

  clock group partition       4 pins  mean 532 ps (u_partition2 latest, 562.6 ps)
  clock group bank           16 pins  min   692.5  mean   717.0  max   765.6  spread   73.1 ps
  clock group port          853 pins  min   687.9  mean   702.7  max   772.8  spread   84.9 ps
  clock group gated        3203 pins  min   587.9  mean   667.5  max   738.8  spread  151.0 ps
  clock group ungated      7989 pins  min   619.4  mean   692.0  max   828.2  spread  208.8 ps

The port balance left 6 registers more than 47 ps from the mean (870 from
687.9 to 828.2 ps).

Global route
------------

Ten passes, overflow let through (``grt_excerpt.txt``)::

  overflow (tracks)   M2 69  M3 2  M4 109  M5 3  M6 182  M7 2  total 367
  overflowing gcells  292: 99 over u_partition2, 81 over u_partition1, 74 in ch12,
                      33 in the east channel, 3 over u_partition3, 2 in the band
  wire length         1,280,624 um (top-route-10: 1,505,817 um)

``congestion.png`` draws them in red over the placement after the tree. Most
stand on the east edges of ``u_partition1`` and ``u_partition2`` beside the east
channel, and in ch12 at x 20 to 35 um, where the upper broadcast copy's inputs
arrive from the band. The nets that overflow most are the candidate bits of
``u_partition0``, which cross ``u_partition1`` from the ch12 fence to the
partition's pins (``net15384``, 11 gcells), and the upper copy's data inputs,
which cross ``u_partition2`` from the band.

Repair after global route, on its parasitics::

  setup   -224.2 ps at its start, -176.0 ps after 20 bounded passes (TNS -110 ns,
          610 endpoints), at the clock-gate enables of group 0's survivor buffer
  hold    811 endpoints; 690 BUFx2 in 41 minutes left -71.9 ps (TNS -2.13 ns,
          RSZ-0064) at u_broadcast_upper/q[334]/D, the upper copy's data inputs
          from the input stage

The upper copy's registers in ch12 clock late against the input stage's port
registers, which the port balance holds at about 703 ps (the ungated registers
reach 828 ps), and the data wire between them is short in delay, so the repair
at global route, with BUFx2 only, could not close it.

Group 0's survivor buffer is still split between the band and the region under
the notch (run top-place-9), and that is now the worst setup path.
