Clock tree and global route of the top on the park-queue RTL
============================================================

From the placement of run top-place-12 (RTL 594ae72, placement density 0.70),
``make -o part-final-views top-grt FLOW_CORES=8`` built the clock tree, the
shift hold sessions and the global route with its repair, against the
partition's final views of run part-rebuild-3.

Clock tree (flow/ibar_icf/clock_balance.tcl and port_clock_balance.tcl)::

  clock balance: 1725 delay cells; registers from 981.0 to 1070.3 ps; 17 units later than the target
  port clock balance: after 0 delay cells, 872 registers from 982.5 to 1060.6 ps around 1011.7 ps
  port clock balance: 2 registers more than 47 ps from the mean
  repair after the tree:  final | -101.923 | TNS -2.2 ns | 197 endpoints | g_group[0].u_surv_return/stored_q[0][60]

The two port registers furthest from the mean are bits of group 0's survivor
buffer that the placer left at y 222 um under the notch, and the late leaves
are those of the candidate and survivor channel registers in ch01 (y 190 to
196 um) and ch12 (y 319 to 324 um). The shift hold sessions ended at SS with
+4.2 ps of hold in shift.

Global route ends with no overflow (1,336,354 um, M7 17.8%, M3 52.7%)::

  Total          6235852       1977090           31.71%             0 /  0 /  0

Repair after global route, on global-route parasitics::

  setup start   -172.585 ps, 827 endpoints (u_input_stage/part_data[269])
  setup final    -58.737 ps, 589 endpoints, TNS -6.6 ns (g_group[1].u_surv_return/stored_q[0][35])
  top-route-17:  -124.5 ps at the start, -32.1 ps (269 endpoints, TNS -2.5 ns) at the end

  hold final      +8.026 ps after 295 hold buffers (top-route-17: 829, -0.5 ps)

Setup after the setup repair is 6% of the period at SS, against about 5% that
the flow asks before detailed route, with 2.7 times top-route-17's TNS. Setup
was not read again after the hold buffers. The worst endpoints are the stored
survivor heads, whose buffers stand split between the band and the region under
the notch (run top-place-12), so the top was not routed in detail. The saved
database is ``5_1_grt.odb`` of this run.
