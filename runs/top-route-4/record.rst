ibar_icf routed with M7 free over the partitions
================================================

Global route blocks the top routing layer over any block whose obstructions
reach the layer below it. With M7 as the top's highest layer and the partition's
obstructions on M1 to M6, global route saw no vertical layer over the
partitions, and the wires from the band to u_partition1 and u_partition0
crossed u_partition2 on M3 and M5, through its obstructions, or ran up the east
channel (top-route-2 and top-route-3). The hook before global route now opens M8
with no capacity for the route and closes it again afterwards, so that M7 keeps
its tracks and detailed route stays on M7 and below. M7 also keeps its whole
capacity, since it holds no cell pins. The top was placed again from the
floorplan with the partition's final abstract (flow at 690260e, hook at 60cdc5d).

Trials of global route alone on the clock tree of top-route-1, then this run::

  run                               passes   overflow   M3 overflow
  top-route-2 (M7 on top)              8      203,595      153,710
  M8 open at no capacity               8       27,892       15,103
  and M7 at its whole capacity        15        6,825        2,014
  top-route-4, placed again           15        5,595        1,266

Detailed route then made five passes (excerpts.txt)::

  pass        0        1        2       3       4
  markers  56,370   14,896   13,042   3,072   2,376

The 2,376 markers that remain (congestion.png) sit at the east channel's
crossing with ch12 and the region under the notch (y 200 to 240 um), and at the
right edge of u_partition1, where 986 M6 shorts lie along the partition's
obstruction. The east channel holds about 11,900 of the top's cells in 12 um
and carries the vertical wires from the north edge as well. Keeping logic out of
that channel is the next floorplan change.

The new clock tree came out close to that of top-route-1. After its repair it gave setup -245 ps and
hold +7.5 ps (the flow's figures), with 4,799 hold buffers, and 525 ps between
the earliest and latest register of clk. Sign-off on this database is
top-signoff-2.
