ibar_icf from synthesis with the registered survivor heads, global route without the M7 halving
============================================================================================

RTL of ccaee06 (registered survivor heads), flow of the commit that adds this
record: global route reads the partitions as core cells
(``ICF_GRT_CORE_MASTERS``) and must end with no overflow (``-allow_congestion``
dropped). Synthesis at 4 threads, placement and tree at 8, global route at 10,
detailed route at 14.

Cause of the overflow of top-route-13
-------------------------------------

Global route gave M7 half the tracks over the partitions that it gave
elsewhere. A scratch session on top-route-13's tree routed one net and printed
the router's resources with parts of the layout taken away (track-gcells of
M7)::

  as built                                        1,329,492
  without the supply straps                       1,544,358
  without straps and partitions                   2,357,094
  with straps, the partitions' master as a core   2,093,088   (M2 to M6 within 1%)

So the partitions took 813,000 of M7's 1,490,000 track-gcells over their area,
though they hold nothing on M7. The router halves a layer whose via is wide
for its pitch over every gcell where a block obstructs the layer below
(GlobalRouter::adjustTransitionLayers, to leave room for fat vias); the
partitions obstruct all of M6. Over u_partition1 that left about 4 tracks a
gcell for the 448 candidate nets of u_partition0 in the 72.7 um of its
candidate pins, and the excess was sent east along the partition's edge and
back over it, where no horizontal layer is free: the 151 overflowing gcells of
top-route-13. Detailed route, which has no such rule, had brought that route to
39 violations.

Global route trial on top-route-13's tree
-----------------------------------------

``flow/pre_global_route.tcl`` now sets the partition master's type to CORE for
each global route call and back to BLOCK after it, so its obstructions still
close M1 to M6. Same tree, same settings otherwise, no reroute round::

  M7 resources      2,093,088 track-gcells (was 1,329,492)
  overflow          none after 7 extra passes (was 151 gcells after 10)
  wire length       1,111,639 um (was 1,167,685 um)
  M7 use            15.0%; M2 35.3%, M3 43.8%, M4 28.9%, M5 25.5%, M6 23.4%

``cand_data_upper_q[214]``, which went east to the east channel, up it and back
over u_partition1 on M6, now runs on M7 straight from its register in ch12 to
the pin of u_partition0 in ch01.

Synthesis and placement
-----------------------

The registered survivor heads add about 1,600 cells to each survivor buffer
(review H3), measured on the legal placement against top-route-12's::

  instances at the floorplan   76,163 (top-route-12: 69,620)
  u_surv_return of group 0..3  4,235 / 3,985 / 3,958 / 4,077 cells, 575 to 613 um2
                               (top-route-12: 2,408 to 2,526 cells, 390 to 406 um2)
  u_batch_group of group 0..3  8,667 to 9,589 cells, unchanged within 4%

Placement repair ended at +0.018 ps setup (-183.2 ps at its start, group 0's
slot compare) and +0.24 ps hold.

First tree: the tree builder cloned the clock multiplexer
------------------------------------------------------------

With the flow of 841a3e6 the tree builder (TritonCTS::cloneClockGaters) split
the loads of the core clock multiplexer and of five entry gates of group 0's
survivor buffer into groups far apart and gave each group a clone of the cell.
The clone of ``u_clock_mux_core/u_mux`` drove 2,800 registers on a tree of its
own, which the clock balance does not reach (it follows the tree from
``ICF_CTS_ROOT``): the balance found 24 of the 70 clock gates and 9,884 of the
12,661 registers, and setup after the tree read -937 ps, with clock gate
enables of group 0's survivor buffer 1,100 ps short in the scan clock's group.
That tree was stopped in its hold repair. ``flow/pre_cts.tcl`` now locks every
clock gate and clock multiplexer for the tree builder, which clones no fixed
cell (``ICF_CTS_LOCK_GATERS``, top only), and ``flow/post_cts.tcl`` places them
again; the next tree reported no clone.

Second tree: a double delay in the clock balance
------------------------------------------------

::

  before the balance  gates 852.5 to 1,011.0 ps, leaves 873.2 to 1,087.4 ps,
                      banks 927.5 to 966.3 ps, partition pins (+230) 847.6 to 867.2 ps
  target              1,007.3 ps (12,661 registers)
  after the balance   1,724 delay cells, registers 974.4 to 1,135.4 ps, 30 units late

The tree's register branch starts behind 11 delay buffers of the tree builder
(270 ps, shared by every register), which match it to the clock gates' branch.
The latest units were the 12 leaves under the notch and the leaves of ch01,
all below ``clkbuf_6_56__f_core_clk_regs``, a buffer that feeds 14 leaf
buffers and one register. Its one early register gave it a 136 ps chain on its
input, which delayed the 14 leaves below it as well, on top of their own
chains: ``return_valid_q[0][0]`` in ch01 was clocked at 1,198.6 ps against
934.8 ps at the capturing ``stored_q`` of group 0, and that path read
-185.0 ps after repair (data 890.8 ps from clock to D, 120 ps of it in the
wire to the band). After the tree and its repair (setup bounded at 20 passes)::

  setup  -184.6 ps, TNS -22.3 ns (group 0's registered head, stored_q[0])
  hold   +4.1 ps

The balance now puts such a buffer's chain on its register side only (commit
d0e1cf3); the next tree is run top-route-15.

Shift hold session on this tree: 1,513 cells added, shift hold still -279.9 ps
at u_partition1's scan inputs and -269.7 ps at the channel registers of
u_partition0 (shift_clk0 group), TNS -18.2 ns; the repair stopped moving at
-203.9 ps.

Global route on the new placement
---------------------------------

No overflow, after 15 of the 20 extra passes; 1,023 overflowing gcells at pass
5 and 416 at pass 10, the last of them on two nets that one placement buffer
at x 247 um, east of u_partition3, drives to ``fill_line_q[2]`` in the east
channel and ``fill_line_q[3]`` beside it: 126 um across u_partition3, where no
horizontal layer is free, until the router took them round it. Wire length
1,263,365 um; use M2 41.0%, M3 50.6%, M4 30.7%, M5 29.9%, M6 27.3%, M7 16.7%.

Repair after global route, on its parasitics (setup bounded at 20 passes)::

  setup  -239.6 ps at its start, -127.4 ps after, 512 endpoints, TNS -17.3 ns
         (worst group 1's slot compare, entry_match_q, behind the late leaves)
  hold   +5.3 ps after 602 buffers

The stage took 57 minutes at 10 threads. Detailed route then started on this
database with the stock passes, as the routing measurement of the new global
route; its timing is that of the faulty balance above.

Detailed route
--------------

Stock passes at 10 threads on the global route above (no overflow), started
at 12:27; peak memory about 25 GB. Violations after each pass, against
top-route-13's route, whose global route let 151 overflowing gcells through::

  pass          0       1       2       3      4    5    6
  top-route-14  49,367  14,012  12,712  2,234  914  665  507
  top-route-13  42,835  10,360   8,926  1,040  613  397  349

Passes 0 to 3 took about 39, 42, 31 and 17 minutes, the later ones about 4.
The route stands higher than top-route-13's at each pass, on a design with
6,500 more cells and 1,263,365 um of global wire against 1,167,685 um; where its
violations lie was not read. It had not ended when the work was landed, so no
layout, GDS or sign-off of this run exists.

``placement.png``: the legal placement after its repair (partitions grey, banks
orange, cells blue, hatched the notch and the channels' blockages), drawn by
``make top-image`` from 3_6_place_repair_timing.odb.
