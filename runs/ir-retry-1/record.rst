icf_partition power and IR, the tool item tried again
=====================================================

``signoff run signoff/icf_partition.toml --only power,ir -j 2`` (signoff 1.6d) on the
routed partition of run part-rebuild-1, to see whether sign-off still adds the
listed SRAM power to the Liberty power. It does: the macros count
18.36 mW of the partition's 28.48 mW, which is two data SRAMs at 4.99 mW and two
tag SRAMs at 4.19 mW, the per-SRAM figures (Liberty power plus the listed
figure) of run part-rebuild-1; the per-SRAM split was not printed here. The top's
IR item stays a tool item. Verdict of this partial run: PARTIAL.

Excerpt of report.json::

  power  annotated    pass  100 % (at least 95), of 129933 pins
  power  total        pass  28.48 mW on the run test=workload, mode func, corner TT
  power  period/clk   pass  the workload test=workload runs clk at 0.942 ns, and the mode func signs it off at 0.94118 ns
  power  note: activity comes from a run without cell delays, so glitch power is left out
  power  note: the power of fakeram_256x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  ir     drop/VDD     pass  0.33014 % (at most 0.6), 2.31 mV at hold4785 (42.363, 4.59)
  ir     drop/VSS     pass  0.34629 % (at most 0.6), 2.42 mV at clkbuf_leaf_113_clk_regs (41.742, 2.7)
  ir     note: static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 22 pin shapes on M6
