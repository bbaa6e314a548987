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
