Test of the top's hold ECO with the DRT-1231 retry, on the routed partition
===========================================================================

The same test as run eco-test-1, with flow/ibar_icf/eco_hold.tcl now reading
the pins of a DRT-1231 stop from the stage's log, taking their nets' wires away
and starting detailed route again. It ran on a copy of the partition's routed
database (the base variant's 6_final, before the partition's own ECO) in a work
folder of its own, at 3 threads, with the HB cells freed and a hold margin of
10 ps. The partition's sign-off layout is not touched. ``log_excerpt.txt``
holds the lines quoted here.

- The Vt swaps and hold repair went as in eco-test-1: 30 cells to SLVT, setup
  from +0.95 to +10.36 ps, 85 HB cells for 87 endpoints (RSZ-0064 for the rest),
  1,867 nets routed again.
- The first detailed route stopped on ``cand_data_q[76]$_DFF_P_/SE`` (DRT-1231),
  as before. The Tcl error carries only the message number, which is why the
  pins are read from the log.
- The retry took that pin's net off its wires and routed it again globally. The
  second detailed route passed the point where the first had stopped, and its
  first pass ended with 19,493 violations after 90 minutes at 3 threads.

Not reached: the route's later passes, fill, and the slack after the ECO. The
run was still in its second pass when the session's work was landed, so the
stage's end-to-end result is open. A first pass of 19,493 violations for 85 new
cells says that routing the neighbours' 1,697 nets again costs most of a full
detailed route. The sign-off command's notes (signoff help closing) report that destroying only the
stopped pins' nets was enough for 40 hold buffers, which the next test should
try with the neighbour rule left out.
