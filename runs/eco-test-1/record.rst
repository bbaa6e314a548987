Test of the top's hold ECO stage on the routed partition
========================================================

``make top-eco`` (flow/eco.tcl with flow/ibar_icf/eco_hold.tcl) could not run
on the top in this session, since no routed top existed. Its steps were run on
the partition's routed database instead (the base variant's 6_final, before
the partition's own ECO), in a variant of its own (``ecotest``), with the HB
cells freed and a hold margin of 10 ps, so that it has something to repair. The
partition's sign-off layout is not touched by this test. ``log_excerpt.txt``
holds the lines quoted here from both runs.

What ran:

- the Vt swaps of flow/eco.tcl: 30 cells to SLVT, setup from +0.95 to
  +10.36 ps (as in part-eco-3);
- hold repair on the extracted parasitics: 87 endpoints under the margin,
  85 HB cells inserted, RSZ-0064 for the rest;
- placement of the new cells among the locked ones, and incremental global
  route after their 170 nets lost their wires.

What failed: detailed route stopped in its first pass, after 12 minutes, with
``DRT-1231 Pin cand_data_q[76]$_DFF_P_/SE does not have access point``, on a net
that the ECO had not touched. A second run also routed again the signal nets of
every cell within a row and 1 um of a new cell (1,867 nets in all) and stopped
at the same pin. The stage therefore does not yet work; its cause is not found
(the pin may lose its access through the fill cells' removal or the new cells'
legalisation elsewhere than beside it). It is listed in the README as written
and not working, and the top's hold misses stay open.
