Workload rate over 50 seeds with the registered survivor heads
==============================================================

The survivor buffer's two stored heads became a register chosen by the take
count (commit ccaee06). The change is meant to leave every port cycle for cycle
as it was, so bench run workload ran on that RTL for seeds 1 to 50, two runs at
a time, from the bench that the sign-off bench check built for it::

  signoff run signoff/ibar_icf.toml --only lock,design,bench,coverage,mutants -j 4 --out build/check/mut_sr
  python3 runs/workload-sweep-2/sweep.py --cmd /var/cache/ibar_icf/bench_stage3/workload.cmd --first 1 --last 50 --jobs 2

bench_stage3 is a copy of that check's bench folder. Every seed reads 8,000
candidates per 1,000 cycles, and ``cand_ready`` was never low in the
2,400-cycle window of any seed (``sweep.txt``).

.. list-table::
   :header-rows: 1

   * - Stored heads
     - Seeds
     - Lowest
     - Median
     - Below 8,000
   * - from the read multiplexers (run workload-sweep-2)
     - 100
     - 8,000
     - 8,000
     - 0
   * - registered (this run)
     - 50
     - 8,000
     - 8,000
     - 0

With the same-cycle write forwarding taken out of a scratch copy of the RTL,
the bench failed 11 of its 17 runs (a ray appeared in a batch without being
outstanding), so the bench sees that part of the change.
