icf_partition clock tree, stock settings (make cts on the placed partition)
===========================================================================


With the stock repair after the tree, hold repair stopped at RSZ-0060 (max
buffer count) after inserting 6,827 hold buffers. Without repair
(SKIP_CTS_REPAIR_TIMING=1), the tree alone gives:

::

  clock latency 238 to 432 ps (clock gate CLK pins earliest), setup skew 222 ps
  worst setup slack -299.1 ps, TNS -26,787 ps, 1,417 hold violations

This tree is used only for the partition's timing view (part-abstract), whose
clock pin now reads 340 to 438 ps of insertion delay. Before the tree the view
read 2,156 to 3,546 ps, because the unbuffered clock net was timed as is, and
the top saw -1,852 ps on every partition input. The tree and its hold repair
(M5 clock wires, LVT BUFx12 tree, SRAM clock pins off the macro tree, gated
branches balanced) are the next phase's work.
