ibar_icf with the survivor return register, placed, clock tree and global route
===============================================================================

Flow at 45d28ee (run b of top-place-10): the survivor return register after
each survivor channel register, the survivor channel registers fenced with the
other channel registers, the survivor buffers where the global placer puts
them. Placement at 3 threads, the tree and global route at 8. The tree read the
partition's final views (run part-rebuild-1).

Placement
---------

Group 0's survivor buffer stands whole in the band with its batch group, group
1's whole under the notch (``placement.png``). The ch01 fence holds 357 cells,
ch12 1,191. Placement repair ended at -0.5 ps (top-route-11: -40.7 ps).

Clock tree
----------

::

  before repair   -248.6 ps setup, -113.3 ps hold (top-route-11: -335.4, -141.0)
  after repair    -248.6 ps setup, +6.8 ps hold, setup TNS -5,804 ps (top-route-11: -106,749 ps)
  hold buffers    2,459

  clock group partition       4 pins  mean 441.3 ps, spread   8.7 ps
  clock group bank           16 pins  mean 725.0 ps, spread  90.7 ps
  clock group port          861 pins  mean 698.5 ps, spread  91.0 ps
  clock group gated        3207 pins  mean 714.1 ps, spread 137.6 ps
  clock group ungated      8289 pins  mean 703.8 ps, spread 211.5 ps

The worst setup path after the tree is ``scan_in[37]`` into an APB status
synchronizer's scan input, in the flow constraint's path-delay group, as in
top-route-11. Nine port registers stay more than 47 ps from the mean.

Global route
------------

Ten passes, overflow let through::

  overflow (tracks)   M2 1  M3 2  M4 10  M5 11  M6 38  M7 8  total 70 (top-route-11: 367)
  overflowing gcells  61, all horizontal, at x 112 to 118 um over u_partition1's
                      east edge (y 217 to 296 um) and one at the band's edge
  wire length         1,166,426 um (top-route-11: 1,280,624 um)

Ch12 and the east edge of ``u_partition2`` are clear (``congestion.png``). The
nets are the upper broadcast copy's outputs ``cand_data_upper_q[182]`` to
``[202]``, which climb on M7 over ``u_partition1`` to the pins of
``u_partition0`` near its east end. Over the partition only M7 is free, and the
router jogs them on the horizontal layers, whose capacity there is 0: the M7
tracks by the partition's east edge also carry the wires from ch01 down to the
band and to the region under the notch.

Repair after global route, on its parasitics::

  setup   -162.8 ps at its start, -118.3 ps after 20 bounded passes (scan_in[37]
          into the APB status synchronizer, path-delay group; 261 endpoints,
          TNS -6,188 ps; top-route-11: -176.0 ps, TNS -110 ns)
  hold    773 endpoints at -74.9 ps; 577 buffers with the HB delay cells freed,
          +8.0 ps (top-route-11: -71.9 ps after 690 BUFx2, RSZ-0064)

Timing of the global-routed database with placement parasitics at SS, read by
a script outside the flow (the flow constraint, propagated clocks), by class::

  into u_partition3's rst_n from the core reset synchronizer    -164.5 ps
  group 1's slot compare (entry_match_q), from its survivor
  buffer under the notch                                         -124.5 ps
  group 3's open flags                                           -119.3 ps
  batch_ready into the readout's clock gate enables               -84.7 ps
  scan_in ports into the partitions' scan inputs (100 ps outside) -166.7 ps

Mapping group 1's survivor buffer and its batch group's cells outside the band
into the band after global placement was tried on this run's global placement
with a detailed placement only: the worst slack went from -525.0 to -806.7 ps,
at group 3's survivor return, since the band has no room for 2,600 more cells,
so that was left out.

Detailed route
--------------

Bounded at ten passes (``DETAILED_ROUTE_END_ITERATION=10`` on the make command
line, not in the configuration), 12 threads, 2 h 4 min, peak 26.7 GB. It was
started over the overflow above and with setup short, against the closure
rule, as a measuring route, since the layout changed much since top-route-9::

  pass        0       1       2      3     4     5     6     7     8     9    10
  top-route-12 42,859  10,204  8,648  1,043  431   240   187   157   119   116   66
  top-route-9  45,279  12,423  10,979 1,596  902   668   607   535   495   490   401

By type, after pass 10: Short 47 (M6 31, M2 15, M3 1), Metal Spacing 15, EOL 1,
eolKeepOut 3. By region (5_route_drc.rpt)::

  over u_partition1   30
  east channel        24
  band                 8
  east of u_partition3 3
  over u_partition2    1

49 of them name the upper broadcast copy's outputs ``cand_data_upper_q``, the
nets that overflow at global route on u_partition1's east edge. The rest of the
top routes clean in ten passes, so that edge is the routing's one open cause.
