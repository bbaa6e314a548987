ibar_icf with the core clock balanced, routed to its end
========================================================

Flow at bb56e59 with the hooks of the next commit (clock balance, APB delay
behind its multiplexer, partition edge strips and one reroute round at global
route), on top-route-12's legal placement (RTL of 45d28ee). Tree at 8 threads,
global route at 10, detailed route at 12 with the stock passes.

Global route trial on top-route-12's tree
-----------------------------------------

The gcells on the partitions' edges and keep-out rings kept tracks of M3 and M5
in global route, where the layout has none: top-route-12's guides ran up to 13
nets a layer along u_partition1's east edge. With every track of M2 to M6 taken
away in a 0.6 um strip on each side of the partitions' edges (pin edge aside),
the overflow after ten passes stood the same, 61 gcells (74 tracks), on the same
upper broadcast copy nets, so the strips are kept for the truth of the capacity
and do not solve the overflow.

Clock tree
----------

The tree builder gives one tree for the 70 clock gates and 8 banks and another
for the ungated registers. On top-route-12's routed top 531 of the 540 setup
misses passed with the launch and capture registers at one arrival, so every
unit of the core tree was brought to one target arrival after the tree
(``flow/ibar_icf/clock_balance.tcl``)::

  clock balance: before, gate   70 units from 670.5 to 751.2 ps
  clock balance: before, leaf  785 units from 653.8 to 865.0 ps
  clock balance: 12357 registers from 653.7 to 865.1 ps, target 776.8 ps
  clock balance: 1461 delay cells; registers from 743.8 to 865.1 ps; 22 units later than the target

The 22 late units are the upper broadcast copy's leaves in ch12 (853 to 865 ps)
and the channel registers' leaves in ch01 (808 to 823 ps), which a delay cell
cannot make earlier.

.. list-table:: Clock groups after the tree, SS, placement parasitics
   :header-rows: 1

   * - Group
     - top-route-12
     - top-route-13
   * - port registers
     - 698.5 ps mean, 91.0 ps spread
     - 772.7 ps mean, 36.5 ps spread
   * - gated registers
     - 137.6 ps spread
     - 96.2 ps spread
   * - ungated registers
     - 211.5 ps spread
     - 103.4 ps spread
   * - banks
     - 90.7 ps spread
     - 16.3 ps spread

The APB delay of the flow then aligned the APB tree from the clock ports, with
eight HB4 cells. Behind the multiplexers the APB registers then came 233 ps
after the core registers (676.5 against 443.7 ps), which is what counts in
shift, where both multiplexers pass the same phase. The script now aligns behind
the multiplexers; on this database four of the eight cells were taken out by a
one-off session, which left the APB registers 35 ps before the core registers
(408.3 against 443.7 ps).

After the tree and its repair (setup bounded at 20 passes)::

  setup  -43.6 ps, TNS -2.0 ns   (top-route-12: -248.6 ps, TNS -5.8 ns, with scan_in then timed)
  hold   +3.5 ps

Global route
------------

::

  overflow after ten passes  151 gcells, 164 tracks (M7 81, M6 66, M4 12) on 26 nets
                             (top-route-12: 61 gcells, 70 tracks)
  wire length                1,167,685 um

The overflow is on upper broadcast copy nets to u_partition0: five of them
share one M7 column over u_partition1 at x 100 to 110 um whose capacity beside a
power strap pair is 4 (``congestion.png``), and the rest jog off
u_partition1's east edge as before. One reroute round of those 26 nets followed
with every other net in place; the incremental route writes no congestion
report, so what it left is judged by the detailed route.

Repair after global route, on its parasitics::

  setup  -78.8 ps at its start, -53.0 ps after 20 bounded passes, TNS -3.1 ns, 205 endpoints
         (top-route-12: -162.8 and -118.3 ps, TNS -6.2 ns)
  hold   +7.3 ps

The worst setup path left is group 3's slot compare, from its survivor buffer's
entries through the read multiplexers into the match register (on the routed
layout of top-route-12 the same path of group 1 spent 360 ps there). That path is shortened in the RTL that
follows this run (the registered survivor heads of ccaee06), which this run does
not contain.

Detailed route
--------------

Stock passes at 12 threads, over the overflow above and with setup short,
against the closure rule, since the route's end is the open question of the
top. Violations after each pass, against top-route-12's route of the same
placement (bounded at ten passes)::

  pass          0       1      2      3    4    5    6    7    8    9   10   11   12   13   14   15   16
  top-route-13  42,835  10,360 8,926  1,040 613  397  349  345  343  333  174  113   82   66   42   39   39
  top-route-12  42,859  10,204 8,648  1,043 431  240  187  157  119  116   66

Pass 0 took 48 minutes, passes 1 and 2 about 40 and 25, and the later ones 2 to
9 minutes each, with peak memory 26.5 GB. The route had not ended when the
session's work was landed, 39 violations after passes 15 and 16, so no layout, GDS or sign-off of this route exists, and its violations are
not yet sorted by place and net. With 151 overflowing gcells at global route
against 61, the route stands higher after pass 4 than top-route-12's, and the
schedule's change at pass 10 brings both down by half.
