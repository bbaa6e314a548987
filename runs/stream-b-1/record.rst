Stream B with the slot freed at the readout's start
===================================================

Bench test rate_stream_b (``make throughput``, seeds 1 to 15) on the RTL of
594ae72 read 7,880 to 8,000 in its worst 1,000-cycle window, with
``cand_ready`` low in 101 cycles over the fifteen seeds and 28 of 90 windows
short.

Cause
-----

A monitor bound into a scratch build of the bench counted, for each group and
cycle of the measured windows, why the group took fewer survivors than stood at
its head. Every cycle with ``cand_ready`` low came from one partition's credit
counter, because that partition's survivor FIFO was full behind a survivor
buffer with no credit left. In the groups, over three seeds (18 windows, about
3,940 fills)::

  survivors parked                       4,560 to 4,900   (1.16 to 1.24 a fill, each a lost place)
  waiting with the park queue full       119 to 185
  entry 1 behind entry 0 of its instance 122 to 175
  bank conflict                          69 to 91
  readout offer waits                    3,860 to 4,300 cycles (group spacing 40%, port spacing 37%, other group 21%)

Stream B gives every instance the same number of candidates, so a group's 16
batches fill within a few tens of cycles of each other, and the lost places
bunch. Traces showed a survivor parked in the very cycle in which its slot was
being freed: it went back a cycle later and made the next survivor of its
instance park as well.

Fix
---

Commit 22d5901 frees the slot on the edge that starts its readout, one edge
before the read of its first row (the group is held while the stopped pipeline
has the batch in any of stages 0 to 3), and a survivor that finds no slot in a
cycle that frees one waits in place while nothing is parked. Parks fell to
0.46 to 0.50 a fill. The top's synthesis has 81,893 cells, 512 fewer than at
594ae72.

Result
------

``bash tests/throughput/run.sh`` at 22d5901::

  seed 2: windows 7976 8000 8000 8000 7992 7992, cand_ready low in 5 cycles
  seed 14: windows 7952 8000 8000 7960 8000 8000, cand_ready low in 11 cycles
  rate stream B: worst window 7952 candidates (seed 14), 9 windows below 8000: FAIL

Every window reads 8,000 on seeds 1, 4, 5, 7, 8, 10, 11, 12 and 15. Seeds 16 to
51 were not run. The rest of the loss is the readout's wait of about one cycle a
fill, for the group's four-cycle bank spacing and the port's two-cycle spacing,
which follow from the one read port of each bank and the one-beat output. The
test stays a listed miss (pending row ``throughput``).

Timing, and the revert
----------------------

The slot's free now came from the readout's choice of a group in the same
cycle, so every group's survivor stage and spare-slot search took the
readout's ranking as a combinational input: a path from one group's ready flags
through the ranking in the middle of the band into another group's entry
registers. On the floorplan of run top-place-13, placement repair of the top
on this RTL started at::

  0* | -465.089 | -145003.6 | -206821.8 | 1565 | g_group\[3\].u_surv_return/g_bank\[1\].read_index_q\[1\]$_SDFFE_PN0P_/D

with about 300 failing endpoints in each batch group's entry registers, against
-350.1 ps on 189 endpoints (TNS -6.4 ns) for the same flow on the RTL before
(trial e78r of run top-place-13). After 1,800 repair passes it stood at
-124.3 ps, TNS -52.6 ns, and the run was stopped. Commit 08e24c1 reverts the
change, so the listed miss keeps the figures of run workload-sweep-4. A mend
along these lines needs the choice of the next group made a cycle ahead, so
that the groups read it from a register.
