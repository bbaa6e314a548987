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
