ibar_icf sign-off checks on the measuring route of top-route-12
===============================================================

``signoff run signoff/ibar_icf.toml --only lock,sdc,constrained,exceptions,
placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,
electrical,structure,size -j 12`` (signoff 1.6d) at 797c668 on the final
database of top-route-12, whose detailed route was bounded at ten passes and
left 66 violations. DRC, LVS and the function checks were left out, as in
top-signoff-3, so this is a measurement, not a sign-off. The checks clocks,
sdc, constrained and exceptions had not reported when the session had to land
and were stopped; their figures are not known for this layout.

Tool's lines (excerpt)::

  PASS  lock, placement, size, structure, grid, macros, power, parasitics, corners
  OPEN  electrical   10 of 19 items passed
        fail slew/func/SS: 540 pins over; worst u_broadcast_upper/q[404]$_DFF_P_/D 0.8217 ns (at most 0.32)
        fail slew/func/TT: 232 pins over; fail slew/func/FF: 226 pins over (the same pins in shift and capture)
  OPEN  slack        41 of 54 items passed
        fail setup/func/SS: -0.18409 ns, scan_in[37] to u_apb_regs/g_status[10].u_status_sync/q$_SDFF_PN0_/SI;
             541 of 28198 endpoints miss, by 18.61 ns in all
        fail hold/func/TT: -0.014894 ns, u_partition0/bist_fail[3] to bist_fail_q[0][3]$_DFF_P_/D; 12 endpoints
        fail hold/func/FF: -0.045424 ns, the same path; 361 endpoints, 5.946 ns in all
        fail setup/shift/SS: -0.070037 ns, u_broadcast_upper/q[247]$_DFF_P_/QN to u_partition1/cand_data[247]; 124 endpoints
        fail hold/shift/SS: -0.24668 ns, scan_in[18] to u_partition2/scan_in[2]; 56 endpoints (TT -0.165, FF -0.129)
        fail setup/capture/SS: -0.45768 ns, rst_n to g_group[1].u_batch_group/order_q[20]$_SDFFE_PP1P_/D; 2133 endpoints
        fail hold/capture/SS: -0.083488 ns, apb_rst_n to u_reset_sync_apb/stage1_reg$_DFF_P_/D; 6 endpoints
  OPEN  ir           1 of 2 items passed
        fail drop/VDD: 2.4077 % (at most 1.8), 16.9 mV at g_bank[5].u_bank/u_regfile (168.6, 18.768)
        VSS 1.76 % (12.3 mV), passes
  OPEN  routing      4 of 14 items passed, 1656 s
        fail rules/Short/M6: 41, e.g. VDD and cand_data_upper_q[173] at 115.568 292.624 um
        fail rules/Short/M2: 15, e.g. cand_data_upper_q[193] and an obstruction at 117.366 259.119 um
        fail shorts: 11 shorts, e.g. VDD to cand_data_upper_q[202] on M6 at 108.560 270.864 um
        (and Metal_Spacing on M2, M3, M4, M6, EolKeepOut and SpacingEndOfLine on M2)

Against top-signoff-3 (top-route-8's measuring route, 12,973 router
violations)::

                                 top-signoff-3        this run
  setup func SS                  -357 ps, 1,486       -184 ps, 541 endpoints
  setup func TNS SS              -81.2 ns             -18.6 ns
  hold func SS / TT / FF         -91 / -138 / -167    met / -15 / -45 ps
  setup shift SS                 -1,695 ps            -70 ps
  hold shift SS                  -313 ps              -247 ps
  setup capture SS               -547 ps              -458 ps
  slew pins over at SS           225, worst 1.04 ns   540, worst 0.82 ns
  IR VDD / VSS                   7.16 / 4.63 %        2.41 / 1.76 %

The worst func setup path is a scan input into an APB status synchronizer's
scan input, which the func mode times with 100 ps outside; the worst of the
design's own paths are the classes in top-route-12's record. The func hold
misses are now at the fast corners only, at u_partition0's outputs into its
ch01 channel registers. The slew misses are the upper broadcast copy's data
inputs in ch12, driven over u_partition2 from the input stage, the hold
buffers of which the repair put there. VDD drops 2.41% with sign-off counting
each bank at its Liberty power plus the listed 1.0 mW, as the tool item in
signoff/pending says; the grid trial estimated the same 2.41% that way on the
earlier layout (run top-grid-trials).

The routing check places the shorts where global route overflowed: the upper
broadcast copy's outputs ``cand_data_upper_q[173]`` to ``[202]`` jog on M6
over u_partition1's east edge and cross the top's M6 power straps there, and on
M2 they meet the partition's obstruction at its edge. A few more lie in group
1's batch group in the band at x 114 um. The jog is the router's answer to
reaching u_partition0's pins near its east end; the next floorplan change is to
give those nets their vertical track on M7 all the way from ch12 into ch01 and
their horizontal run in ch01, away from the partition's edge.
