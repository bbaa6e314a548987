ibar_icf sign-off on the measuring route of top-route-8
=======================================================

``signoff run signoff/ibar_icf.toml --only lock,sdc,constrained,exceptions,
placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,
electrical,structure,size -j 8`` at bbfe062 on the final database of
top-route-8. Detailed route there was bounded at three passes and left 12,973
violations. DRC and LVS were left out, since they can only fail on it, and so
were the function checks, which CI runs on the unchanged RTL. The verdict is
therefore PARTIAL at best. This is a measurement of the new floorplan, not a
sign-off.

Tool's lines (excerpt)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  structure    7 of 7 items passed, 73 s
  PASS  grid         7 of 7 items passed, 107 s
  PASS  macros       11 of 11 items passed, 284 s
  PASS  power        4 of 4 items passed, 358 s
  PASS  parasitics   3 of 3 items passed, 502 s
  OPEN  electrical   10 of 19 items passed, 503 s
        fail slew/func/SS: 225 pins over; worst u_broadcast_upper/q[150]$_DFF_P_/D 1.042 ns (at most 0.32)
  OPEN  slack        37 of 54 items passed, 505 s
        fail setup/func/SS: -0.35734 ns (at least 0), cand_data[382] to u_input_stage/part_data[382]$_DFF_P_/D; 1486 of 27574 endpoints miss, by 81.24 ns in all
        fail hold/func/SS: -0.09132 ns (at least 0), u_partition0/miss_line[19] to miss_line_q[0][19]$_DFF_P_/D; 32 of 27531 endpoints miss, by 1.192 ns in all
        fail setup/func/TT: -0.061472 ns (at least 0), cand_data[382] to u_input_stage/part_data[382]$_DFF_P_/D; 3 of 27574 endpoints miss
        fail hold/func/TT: -0.1382 ns (at least 0), u_partition0/miss_line[19] to miss_line_q[0][19]$_DFF_P_/D; 71 of 27531 endpoints miss
        fail hold/func/FF: -0.16674 ns (at least 0), u_partition0/miss_line[2] to miss_line_q[0][2]$_DFF_P_/D; 378 of 27531 endpoints miss
        fail setup/shift/SS: -1.695 ns (at least 0), rst_n to u_partition1/rst_n; 7 of 27576 endpoints miss
        fail hold/shift/SS: -0.3129 ns (at least 0), g_group[0].u_surv_return/g_bank[1].g_entry[6].entry_q[33]$_DFF_P_/QN to u_apb_regs/g_status[23].u_status_sync/q$_SDFF_PN0_/SI; 113 of 27576 endpoints miss
        fail setup/shift/TT: -1.4632 ns (at least 0), rst_n to u_partition1/rst_n; 2 of 27576 endpoints miss
        fail hold/shift/TT: -0.22609 ns (at least 0), ... to u_apb_regs/g_status[25].u_status_sync/q$_SDFF_PN0_/SI; 133 of 27576 endpoints miss
        fail setup/shift/FF: -1.3307 ns (at least 0), rst_n to u_partition1/rst_n; 2 of 27576 endpoints miss
        fail hold/shift/FF: -0.21432 ns (at least 0), u_partition0/miss_line[2] to miss_line_q[0][2]$_DFF_P_/D; 369 of 27576 endpoints miss
        fail setup/capture/SS: -0.54721 ns (at least 0), rst_n to u_bist_seq/bist_fail[16]$_SDFFE_PP0P_/D; 2826 of 27572 endpoints miss
  PASS  corners      14 of 14 items passed, 505 s
  OPEN  ir           0 of 2 items passed, 543 s
        fail drop/VSS: 4.629 % (at most 1.8), 32.4 mV at g_bank[7].u_bank/u_regfile (232.86, 18.768)
        fail drop/VDD: 7.1576 % (at most 1.8), 50.1 mV at g_bank[0].u_bank/u_regfile (25.24, 18.768)

Against top-signoff-2 (earlier floorplan), func setup at SS went from
-1,400 ps to -357 ps and the slew misses from 842 pins to 225. IR on VDD went
from 8.91% to 7.16%, still four times the top's share.

Diagnosis, class by class:

- Setup, func. The worst endpoints are the candidate inputs at the west edge,
  whose wires detour round the router's violations there (top-route-8). The
  other class is the survivor returns of groups 0 and 1, which the global placer
  puts under the notch, 150 to 250 um from their batch groups.
- Setup, shift and capture. The reset port reaches the partitions' reset pins
  and the BIST sequencer through the test bypass, and in shift it is timed to
  the 1 ns scan clock. Its tree runs from the west edge to every partition.
- Hold. ``u_partition0``'s outputs into its channel registers in ch01: the ch01
  branch of the tree arrives about 60 ps after the partition's registers, so
  there the partition's fast clock-to-output misses hold. Hold repair stopped at
  -145 ps (RSZ-0064), since a fix there would cost setup. In shift, scan paths
  from the survivor returns into the APB status synchronizers miss by up to
  313 ps.
- Slew. The upper broadcast copy's inputs, driven from the input stage over
  130 um of M7 across ``u_partition2``.
- IR. The worst points are at the banks in the band's south-west and south-east
  corners, as before. The second M8 and M9 straps lowered VDD's drop by
  12 mV only.

The path audit took 56 minutes. Then came the last checks::

  PASS  exceptions   3 of 3 items passed, 3389 s
  PASS  constrained  26 of 26 items passed, 3390 s
  OPEN  clocks       9 of 21 items passed, 3390 s
        fail port_skew/func/SS/clk: 0.27843 ns (at most 0.047059), miss_line_q[0][17]$_DFF_P_/CLK at 1.049, mean 0.7705; 161 of 882 port registers over
        fail slew/func/TT: 302.99 ps (at most 60), g_group[0].u_surv_return/g_bank[1].g_entry[0].entry_q[34]$_DFF_P_/CLK; 596 of 12124 pins over
        fail port_skew/shift/SS/shift_clk0: 0.27857 ns (at most 0.2), surv_credit_q[0][1]$_SDFF_PN0_/CLK at 1.4, mean 1.121; 5 of 2849 port registers over
        fail port_skew/capture/SS/clk: 0.2796 ns (at most 0.047059), surv_credit_q[0][1]$_SDFF_PN0_/CLK at 1.05, mean 0.7705; 263 of 2799 port registers over
  PASS  sdc          31 of 31 items passed, 3391 s
  figures: synth_cells=68617 die_area_um2=1.1485e+05 core_area_um2=1.1409e+05 cell_area_um2=11393 wire_length_um=1.1389e+06 power_mw=215.62 period_ns=0.94118 setup_slack_ns=-1.695 hold_slack_ns=-0.3129 timed_endpoints=83898 exceptions=16 excepted_endpoints=236 max_delays_ns=0.94118
  SIGNOFF PARTIAL ibar_icf (not signed off): 12 passed; open: routing, ir, slack, clocks, electrical; not run: design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, frozen, antenna, drc, lvs, rebuilt, levels, goals, faults, record

Sign-off counts 882 port registers of clk in func. That is about what the
flow's balance found (870), but it includes the channel registers at the
partitions' pins in ch01 and ch12. Their branch of the tree arrives up to 280 ps
after the mean on the routed layout, against about 100 ps in the flow's
estimate with placement parasitics, and delay cells on the early registers
cannot bring it in. Clock slew over 60 ps at TT on 596 pins points at leaf
nets that the router stretched: the worst are at the survivor returns under
the notch. The workload IR sum from this report is 7.50% (partition 0.35%, top
7.16%) against 2.4% (scripts/ir_func.py, run netsim-5).
