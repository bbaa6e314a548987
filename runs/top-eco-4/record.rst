ibar_icf second routed ECO round on top-eco-3
=============================================

Run top-eco-3 closed the top's functional timing, but its whole sign-off
missed shift output setup by 124.0 ps at SS (the APB read from apb_paddr to
apb_prdata), shift hold by 24.3 ps at SS on 17 scan hops and crossings into
the APB registers, the slew limit on 55 pins at SS (worst 1.19 ns at two shift
hold cells at the end of 475 um scan nets), port skew of clk by 16 ps at SS
(63.1 ps against 47.1 ps, the L1 fill port's registers under one leaf) and the
clock slew limit on one pin at TT (133 ps at u_broadcast_upper/q[166]). This
run takes top-eco-3's final database and extraction through a second scripted
round, ``make top-eco2`` (flow of 9712b57, 12 threads), the flow variant eco2.

What the first round's layout showed
------------------------------------

Read from top-eco-3's database with its extraction, one session a mode and
corner (OpenSTA in OpenROAD, ``flow/ibar_icf/eco_repair.tcl`` before its
edits):

- The APB pins stand on the north edge at x = 126 um, the APB registers at
  (150, 215) um. apb_paddr reaches the decode through three 62 um repeaters in
  the west channel (47 to 72 ps each) and a BUFx2 at the end of a 100 um wire;
  each apb_prdata driver (BUFx2 or BUFx3, at (154, 221) um) took its 250 um
  wire to the pin alone: 0.23 ns of wire delay and a 0.72 ns slew at the pin.
- The two worst slew pins, hold_shift_slow_624053/A and _524052/A, are shift
  hold cells that the first round put at u_partition3's scan inputs at (247,
  73) um; their nets come from the north edge at (127, 429) um, 475 and 488 um
  away, driven by one buffer each. The broadcast copies' scan hops (0.53 ns)
  are QN outputs of one copy driving the other's scan input 130 um away, past
  a partition.
- The late port registers are the 15 registers under clkbuf_leaf_144, at (98,
  324) um, 135 um north of its driver wire21401 at (99, 188) um, which drives
  four other leaves there as well; its neighbour leaf 147 hangs on wire21400,
  whose output comes 31 ps earlier at SS (27 ps at FF).
- u_broadcast_upper/q[166]'s clock comes from clock_balance_844, an HB1 delay
  cell at (77, 188) um, 75 um away (197 ps of slew at SS).
- The shift hold misses are scan hops from core registers into the APB status
  synchronizers' scan inputs, and BIST and command crossings into their first
  stages' data inputs: in shift mode the APB clock reaches its registers about
  145 ps after the core clock reaches theirs. The first round's shift hold
  sessions took only partition pins and scan output ports.

The round
---------

Trials of the three sessions on a copy of the database shaped the script: a
first version put repeaters on every func path under the setup margin (dozens
on 25 to 40 um nets in the batch groups), met EST-0104 after an odb edit, put
a buffer on a partition's clock pin, and, reading the whole extraction over
changed nets, measured them with their old wires; at FF the SS hold margin put
delay cells at 441 scan inputs. Each of these is mended in the script that ran
(see its header). The round, one session each::

  func SS    clocks: 334 port registers, clkbuf_leaf_144 65.6 ps after their mean, moved from wire21401's net to wire21400's, and to SLVT;
             a BUFx6f beside clock_balance_844 for q[166]'s clock pin
             slew: 78 repeaters on 37 nets over the slew limit (79 cells, 119 nets lose their wires)
  shift SS   wires and setup: 79 repeaters on 155 nets of paths under 30 ps of setup, 68 cells to SLVT;
             setup -124.0 -> +44.3 ps on the placement estimate for the changed nets
             hold: 20 delay cells at scan and synchronizer inputs; hold -24.3 -> +15.8 ps
  shift FF   hold: 1 delay cell (u_age_sync's first stage, -3.7 ps); +6.0 ps after it
  eco.tcl    the sessions' nets on the placement estimate, clock wires on M5, the rest from the extraction;
             func setup +0.07 ps, no slew driver or setup cell to swap;
             hold repair: -48.4 ps (miss_credit_q[0], fill_data_q[0][0], u_broadcast_upper/q[40]), 8 hold buffers and 1 resize, +8.0 ps
  route      full global route with the other nets' wires kept, no overflow; detailed route 2991, 62, 23, 2, 2, 0 violations

The ECO session took 29 minutes (detailed route 21.6 minutes at 12 threads,
33.0 GB peak); the three sessions before it four minutes. The top has 89,391
cells after it, 21.9% of them SLVT (targets script).

.. image:: routed.png

The picture is the top's own wires from its GDS (``make top-routed-image``).

Sign-off
--------

``signoff run signoff/ibar_icf.toml -j 8 --record``, the whole run with the
function checks, signoff 1.6d, on the eco2 layout (73 minutes, beside the
project's own scripts and the views):

.. list-table::
   :header-rows: 1

   * - Item
     - top-eco-3
     - this run
   * - output setup shift, SS
     - -124.0 ps, 18 endpoints
     - met
   * - hold shift, SS / TT / FF
     - -24.3 / -2.0 / -3.7 ps
     - -3.5 ps (1 endpoint, scan_in[26] to u_partition3/scan_in[2], a repeated scan net) / met / met
   * - hold func, SS / TT / FF
     - met
     - met / met / -4.1 ps (5 endpoints, u_partition0/surv_ray[25] to surv_ray_q[0][25])
   * - slew, SS / TT / FF
     - 55 / 17 / 7 pins
     - 6 / 0 / 1 pins (worst 0.368 ns at fill_data_q[0][5]/D behind a hold cell; 0.32002 ns at FF)
   * - port skew of clk, SS / TT / FF
     - 63.1 / 68.0 / 70.6 ps
     - 54.2 ps (14 of 876, all under clkbuf_leaf_22) / 36.8 / 34.7 ps
   * - clock slew, TT
     - 133 ps, 1 pin
     - 38.5 ps at u_broadcast_upper/q[166], met
   * - record
     - old figures
     - 15 figures written to runs/signoff.csv
   * - IR (tool item)
     - VDD 2.48%
     - VDD 2.48%, VSS 1.84%, unchanged

::

  FAIL  electrical   13 of 20 items passed
  FAIL  slack        51 of 57 items passed
        fail hold/func/FF: -0.004051 ns, u_partition0/surv_ray[25] to surv_ray_q[0][25]/D; 5 of 29858 endpoints miss
        fail hold/shift/SS: -0.003466 ns, scan_in[26] to u_partition3/scan_in[2]; 1 of 15090 endpoints miss
  FAIL  clocks       19 of 24 items passed
        fail port_skew/func/SS/clk: 0.05416 ns (at most 0.047059), u_input_stage/part_data[258]/CLK at 0.8399, mean 0.7857; 14 of 876 port registers over
  OPEN  ir           0 of 2 items passed
  SIGNOFF FAIL ibar_icf (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: ir

The remaining checks pass, among them equiv, bench, crossings, LVS, DRC,
mutants, gatesim, sdc, constrained and exceptions; the record check fails
only on its stale pending row. The L1 fill port's registers are no longer
late (fill_line_q[0][19] 0.798 ns at SS against 0.847 before).

The project's own scripts on this layout: scan_enable and targets pass, the
scan shift, BIST and four-state netlist simulations pass, flat timing at the
slow corner passes (shift setup +11.5 ps, hold +15.0 ps func, +15.8 ps
shift), and at the fast corner fails on functional hold, -2.0 ps out of the
partitions, as sign-off's hold at FF.

What goes on
------------

The misses that are left are small and local, so a third round (eco3, ``make
top-eco3``) takes them, on this run's extraction: repeaters on the nets over
the slew limit at SS and at FF, the shift delay cells with a margin of 10 ps
at SS and 5 ps at FF, and eco.tcl's hold repair. The port skew is taken by a
fourth, Vt-only round (eco4, ``make top-eco4``): the 14 registers all hang on
clkbuf_leaf_22, and the tree's balance put two HB1 delay cells,
clock_balance_825 and clock_balance_1018, in front of that leaf alone.
As SLVT they bring the leaf 24.3 ps earlier at SS and 7.9 ps at FF in OpenSTA
on this run's extraction, where the worst hold from its registers is then
+4.9 ps at FF. The sign-off's list of the port registers over came from its
own report of each clock sink's arrival (timing/func/SS/sta.tsv); the
project's estimate of the port registers' mean, over the 334 registers that
the tree's balance counts, did not flag this leaf.
