ibar_icf placed, clock tree and global route with the channel registers under their pins
=========================================================================================

Flow at 50e1128 and its successors, 7 to 12 threads. What changed against
top-route-7:

- The channel registers of ``u_partition0`` and ``u_partition1`` start under
  the mean x of the partition pins that they serve, with their inverters.
- The survivor registers of those two partitions are not fenced in the channels.
- Clock gates are clustered at most two to a buffer and 60 um across.
- The port registers of clk are brought to their mean clock arrival after the
  tree (port_clock_balance.tcl).
- In func and capture the scan ports are timed within the core period, with
  nothing outside.

Placement
---------

The mouth of ch12 next to the east channel held about 100 cells instead of 330
(ch12 cells by x after detailed placement). Placement repair ended at -61.7 ps
with ideal clocks, against the synthesis SDC.

The survivor registers were first left where the global placer put them. That
was in the east channel and under the notch, pulled there by the chain order
before the stitch, and setup after the tree read -772.9 ps before repair. Moved
to the middle of their loads, they still stood under the notch. The survivor
returns of groups 0 and 1 are there too, 150 to 250 um from their batch groups.
One run (b) mapped those survivor returns into the band after global placement.
Its placement repair ended at -340.7 ps and its tree read -342.3 ps before
repair, so it was stopped. The run that went on keeps the global placer's
survivor returns.

Clock tree
----------

::

  worst slack max -248.36           (after the tree, before repair)
  worst slack min -106.82
  [INFO FLW-0961] port clock balance: before, 870 registers from 628.7 to 867.7 ps around 749.2 ps
  [INFO FLW-0964] port clock balance: target 758.5 ps
  [INFO FLW-0961] port clock balance: after 127 delay cells, 870 registers from 738.6 to 867.7 ps around 753.1 ps
  [INFO FLW-0962] port clock balance: 5 registers more than 47 ps from the mean
  clock group partition      4 pins  min   502.0  mean   507.8  max   512.7  spread   10.7 ps
  clock group port         850 pins  min   738.6  mean   752.6  max   784.2  spread   45.6 ps
  clock group gated       3205 pins  min   624.9  mean   731.9  max   778.4  spread  153.5 ps
  clock group ungated     7990 pins  min   702.1  mean   739.8  max   867.8  spread  165.7 ps
  clock group apb           77 pins  min   743.8  mean   766.9  max   800.6  spread   56.8 ps

The five registers left over 47 ps from the mean are scan chain ends and starts
in ch01 (820 to 868 ps), which the scan ports put on port paths. After the
tree's repair the flow read -189.9 ps setup and -4.5 ps hold (5,450 hold
buffers). The worst endpoint is a scan chain's first flop, an APB status
synchronizer, reached from ``scan_in[38]`` with ``scan_en`` free in the flow's
SDC. Read again at SS with the clock wires on M5, the classes were::

  -282.6     1 scan_in -> u_apb_regs/g_status.u_status_sync/q/SI
  -106.0    96 g_group.u_surv_return/g_bank.read_index_q/QN -> g_group.u_batch_group/entry_match_q/D
   -81.6     1 batch_ready -> u_batch_readout/u_skid_gate/u_icg/ENA
   -80.9    44 cand_data -> u_input_stage/part_data/D
   -66.9    21 surv_valid_q/QN -> g_group.u_surv_return/g_bank.g_entry.u_gate/u_icg/ENA

Global route
------------

Overflowing gcells after 5, 10, 15, 20 and 25 passes, with the M4 and M6
adjustments at 0.15 (run a) and at 0.05 (run c)::

  passes      5      10     15     20     25
  0.15     1,503    241    551    992  1,534
  0.05       784    142

Ch12 is clear. After ten passes at 0.05 the rest stood at the band's west edge
by the candidate pins (25 gcells) and on the partitions' east edges next to the
east channel (115 gcells of no horizontal capacity). There, nets take the
shadow layer M8 across a partition. With more passes the overflow grew again.
Global route therefore stops after ten passes at 0.05, and its overflow goes on
to detailed route, against the rule that it end with none. That item stays open.

Repair after global route
-------------------------

Global route ended after ten passes with 403 overflowing gcells (M5 205, M6 110,
M2 49, M4 32). Repair then ran on its parasitics. Setup read -80.7 ps at its
start, which is better than the tree's estimate. After 768 passes over 20 minutes
it read -79.5 ps, with TNS -109.6 ns over 657 endpoints. The flow's script
gives that repair no bound, so it was stopped. It is now bounded like the
tree's repair (ICF_SETUP_ITERATIONS), and the stage was run again.

Detailed route
--------------

The bounded repair after global route ended at -118.1 ps setup, with TNS
-109.6 ns over 518 endpoints, with global-route parasitics. Hold repair then
added 296 buffers and stopped at -145.4 ps (RSZ-0064) on ``miss_line_q[0][19]``.
That channel register in ch01 takes ``u_partition0``'s miss line. Its clock
arrives at about 858 ps, and the partition's registers at about 800 ps, so a
hold fix there would cost setup.

Four scan output nets kept guides on the shadow layer M8, which detailed route
refused (DRT-0155). Those guides now move to M6 before detailed route
(pre_detail_route.tcl).

The stock detailed route (14 threads) reported this after its first pass::

  [INFO DRT-0199]   Number of violations = 57687.
  [INFO DRT-0267] cpu time = 03:06:58, elapsed time = 00:17:02, memory = 20659.77 (MB), peak = 24748.96 (MB)

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    858      0    673      0    157      0    197      0
  EOL                  0      0   2487      0   1164      0    861      0    163      0     47      0     36
  Metal Spacing      123      0   1281      0   3050      0   1217      0    229      0    129      0     74
  Recheck             14      0   5048      0   3796      0   1198      0    414      0    116      0     18
  Short                0      1   4968    288   2018     64   2304     68    677     23    804     35    221
  eolKeepOut           0      0  13116      0   3699      0   4624      0    913      0    304      0    210

At about 15 minutes a pass, this session could not run the stock passes to the
end. They were stopped, and detailed route ran again with its passes bounded
at 3 (``DETAILED_ROUTE_END_ITERATION=3`` on the make command line, not in the
configuration). That is a measuring route, so that sign-off can read timing,
clocks, IR and slew on extracted parasitics. It is not a closed route.

Detailed route bounded at 3 (14 threads), then fill and the final database::

  pass          0       1       2       3
  violations  57,687  24,175  22,989  12,973

The 12,973 left are by type Lef58EolKeepOut 5,514, Short 3,805, Metal Spacing
1,326, Lef58SpacingEndOfLine 1,139, Lef58CutSpacingTable 882, Cut Short 217 and
Recheck 90. By layer they are M4 3,420, M2 3,162, M3 2,821, M5 1,353 and M6
962. By region (5_route_drc.rpt)::

  band x < 86 um      10,777
  band x 86-172 um     1,265
  over u_partition2      254
  band halo              178
  east channel           153
  ch12                    97
  over u_partition1       90
  over u_partition3       88
  band x > 172 um         39
  under the notch         29

Violations by 10 um square of the band's west end (x across, y up)::

  y \\ x   0     10    20
   50    293     39     5
   40  2,149  1,014     6
   30  3,136  1,556     0
   20  2,203    152     0
   10    179      1     0

Five sixths of them lie within 20 um of the west edge, between y = 10 and
60 um. There the 459 ``cand_*``, ``clk`` and ``rst_n`` pins enter on M4 and M6
at 0.146 um pitch, and the input stage's registers stand against the edge.
Global route had only 22 overflowing gcells in the band, so this is a local
pin-access and density problem that global route does not see. The next
placement should spread the input stage away from the edge by a density cap
there, and global route should keep more of M2 and M3 in that corner.

The layout picture (layout.png) shows the outline with fill. The final
database, 6_final.odb at 12,973 violations, went to sign-off without DRC and
LVS (run top-signoff-3).
