icf_partition power and IR, the tool item tried a third time
============================================================

``signoff run signoff/icf_partition.toml --only power,ir -j 2 --out
build/check/ir_part_retry2`` (signoff 1.6d, the version of run ir-retry-1) on the
routed partition of run part-rebuild-1, commit 1060c6e.

Excerpt of report.json::

  power  annotated    pass  100 % (at least 95), of 129933 pins
  power  total        pass  28.48 mW on the run test=workload, mode func, corner TT
  power  note: the power of fakeram_256x64, fakeram7_128x64 is only what Liberty and
               power.macro_mw state, if anything, so power and IR drop are estimates
  ir     drop/VDD     pass  0.33014 % (at most 0.6), 2.31 mV at hold4785 (42.363, 4.59)
  ir     drop/VSS     pass  0.34629 % (at most 0.6), 2.42 mV at clkbuf_leaf_113_clk_regs (41.742, 2.7)

The total is the same 28.48 mW as in run ir-retry-1, so sign-off still adds the
listed SRAM power to the Liberty power. The top's IR item stays a tool item.
Verdict of this partial run: PARTIAL.
