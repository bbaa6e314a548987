ibar_icf rebuilt from synthesis on a new machine
================================================

The build folder was empty at the start of this run: the machine had been
replaced and took every database with it. The top was taken again from
synthesis with the committed flow (RTL of ccaee06), against the partition's
early views from its rebuilt tree (run part-rebuild-2), with a first placement
at 7 threads beside the partition's route. Once the partition's final views
existed, the flow placed the top again from its floorplan against the final
abstract, as ``make signoff`` does, at 10 threads; the tree, the shift hold
sessions and global route followed at 10 threads. A first tree showed a
constraint fault in the scan inputs (below), and placement, tree and global
route were run again with the scan stitch corrected.

First placement (7 threads, early abstract)
-------------------------------------------

Synthesis took 4 minutes, global placement 6.5 and the repair after it 2.7.
Detailed placement stopped on its first attempt::

  [INFO DPL-0035]  wire22949
  [ERROR DPL-0036] Detailed placement failed.

``wire22949`` is a BUFx16f that repair_design placed at (154.9, 252.2) um, on
the straight line from ``u_l1_unit/miss_entry[2][13]`` under the notch towards
the channel registers in ch01, 26 um inside the notch, where no row lies
within the legaliser's search. Global placement leaves thousands of cells in
the partitions, the banks and the notch, and the legaliser takes them out; only
this one was beyond its reach. The wires cannot cross the notch, which is
blocked on every layer, so the notch's edge is where this repeater belongs.
The placement stages now run a legalisation that fails once more, with the cells
still in an obstruction moved to its nearest edge beforehand
(``flow/ibar_icf/evict_obstructed.tcl``); a legalisation that passes is left as
it is. On this run::

  [WARNING FLW-0941] detailed placement failed (DPL-0036); moving the cells
                     left in obstructions and legalising again
  [INFO FLW-0940] obstructed cells: 1 moved beside their obstruction, farthest 27.6 um
  second legalisation: max displacement 0.3 um, delta HPWL 0%

(The hook's messages have since taken the ids FLW-0990 and FLW-0991.) The pin
step at placement was also checked against the outline: with the older
outline's excludes and the present ones, the 924 pins land on the same
positions (I/O HPWL 245,972.12 um both ways), since every pin stands in a
region or is placed by the floorplan.

After the repair at placement (ideal clocks, SS)::

  repair_design     1,383 buffers in 685 nets, 416 cells resized
  setup             -128.1 ps, 187 endpoints at the repair's start;
                    -11.7 ps, 1 endpoint after it (group 0's survivor return,
                    stored_q[0][52]); top-route-14: +0.018 ps
  hold              none found
  area              66,771 um2 at 59% of the core
  scan              12,706 flops in 8 chains of 1,588 or 1,589
  fences            ch01 389 registers in 116.59 x 4.32 um, ch12 1,651 in
                    116.59 x 5.40 um

.. image:: placement.png

Review figures at the first placement
-------------------------------------

``scripts/review_figures.py --no-guides`` on the repaired placement, with the
global placement for the fence members' displacement (the fences are made in
the global placement step, so the displacement is that of legalisation and
repair)::

  die 258.12 x 444.96 um = 114,853 um2; notch x > 129.06, y > 222.48 um; L 86,140 um2
  ch01 fence: 389 members, 82.9 um2 on 503.7 um2 of rows (16.5%), no other cells,
              largest displacement 2.4 um, mean 1.3 um
  ch12 fence: 1,651 members, 321.3 um2 on 629.6 um2 of rows (51.0%), no other cells,
              largest displacement 19.5 um, mean 3.5 um
  ch01 outside its fence      11 um2 on 630 um2 (1.8%)
  ch12 outside its fence      31 um2 on 505 um2 (6.1%)
  east channel                227 um2 on 3,894 um2 (5.8%)
  region under the notch      1,825 um2 on 4,350 um2 (42.0%)
  strip east of u_partition3  77 um2 on 1,260 um2 (6.1%)
  band                        8,814 um2 on 15,212 um2 (57.9%)

Densities count standard cells by their centres over the free rows, taps and
fill left out.

Sign-off's early run on the first placement
-------------------------------------------

``signoff run signoff/ibar_icf.toml --early 3_6_place_repair_timing.odb``
with the partition's early views, -j 4, signoff 1.6d (scan chains stitched)::

  PASS  lock         2 of 2
  PASS  placement    2 of 2
  PASS  exceptions   3 of 3
  PASS  constrained  26 of 26
  PASS  sdc          31 of 31
  SIGNOFF PARTIAL ibar_icf (not signed off): 5 passed

Sign-off's early run reads ideal clocks, so it does not see the fault of the
next section.

First tree: a scan input bound that no wire can meet
----------------------------------------------------

Placement against the final abstract (10 threads) ended at -43.3 ps (14
endpoints) after its repair, and the tree at -541.2 ps (TNS -4.5 ns)::

  Startpoint: scan_in[37] (input port clocked by clk)
  Endpoint: u_apb_regs/g_status[12].u_status_sync/q$_SDFF_PN0_ (apb_clk)
    988.00  clock arrival at the input delay's reference pin (a core register)
   1088.00  input external delay (+100)
   1420.40  at SI, after 332 ps of port wire
    879.25  required: set_max_delay 941.18 -ignore_clock_latency, less setup
   -541.15  slack

Chain 5 started on an APB status synchronizer. The scan inputs' functional
input delay counts from a core register's clock pin, and ``-ignore_clock_latency``
does not take that arrival out, so the bound that the constraints keep on such
a chain start (commit 3ffc42b) cannot be met once the tree is built; the early
runs, with ideal clocks, passed it. The flow's setup repair ended with
this path still the worst. The scan stitch now starts no chain on an apb_clk flop
(``flow/scan_stitch.tcl``, FLW-0903): at placement three chains would have
started there (chains 5, 6 and 7), and the next flop of another clock in each
chain's order starts it. On that first tree global route ended with no
overflow (1,243,136 um, M7 16.6%) and was stopped in its repair.

Placement, tree and global route with the corrected stitch
----------------------------------------------------------

Placement (from global placement, 10 threads) ended at -41.4 ps (7 endpoints,
group 0's survivor return) after its repair; detailed placement passed at the
first attempt.

.. image:: placement.png

Tree (17 minutes)::

  clock balance: 12,661 registers from 826.3 to 1,072.1 ps, target 998.0 ps
  clock balance: 1,731 delay cells; registers from 975.8 to 1,072.1 ps;
                 14 units later than the target (ch01 leaves at 1,045 to
                 1,050 ps, ch12's west end at 1,062 to 1,072 ps)
  partitions delayed at u_clock_mux_part<p>/u_mux/B1, all four

.. list-table:: Clock groups after the tree, SS, placement parasitics
   :header-rows: 1

   * - Group
     - Pins
     - Spread (ps)
   * - banks
     - 16
     - 986.1 to 998.6 (12.6)
   * - port registers
     - 856
     - 983.1 to 1,006.5 (23.4)
   * - gated registers
     - 3,209
     - 975.8 to 1,070.3 (94.5)
   * - ungated registers
     - 8,596
     - 982.8 to 1,072.1 (89.3)
   * - APB registers
     - 77
     - 965.9 to 1,012.1 (46.2)

After the tree's repair (setup bounded at 20 passes, then hold)::

  setup  -121.2 ps after the setup passes, 199 endpoints;
         -118.0 ps, TNS -8.3 ns after 3,273 hold buffers
         (top-route-15: -49.6 ps, TNS -2.2 ns)
  hold   +4.9 ps

The worst path runs from the survivor return register ``return_ray_q[0][21]``
into group 0's ``stored_q``: the SDFHx1 drives 23 fF at a 300 ps slew (175 ps
clock to output) and two long wires of 157 and 170 ps follow, 967 ps of data
path in all (review H4's class). The violating endpoints at SS, placement
parasitics: ``u_input_stage/part_data`` 103, survivor returns' ``stored_q`` 71,
``entry_match_q`` 49, others 26.

Shift hold sessions, one corner each::

  fast  -66.2 ps before, 76 cells, +8.04 ps after
  slow  -86.1 ps before, 19 cells, +9.46 ps after

Global route
------------

At 10 threads, 30 minutes in all (pin access 187 s, route 247 s)::

  overflow     none (FLW-0945), without -allow_congestion
  wire length  1,246,833 um; M7 16.6% used, total 29.7%
  repair       setup -124.5 ps, 428 endpoints, TNS -11.1 ns at its start
               (u_input_stage/part_data[228]); -32.1 ps, 269 endpoints,
               TNS -2.5 ns after 20 bounded passes (group 1's entry_match_q)
               (top-route-15: -73.9 and -39.0 ps)
  hold         724 endpoints; 829 hold buffers; -0.5 ps left (TNS -0.7 ps)
               after the bound of 1,600 passes, at u_l1_unit/fill_line_reg[21]

.. image:: global_route.png

An OpenSTA session on the global route's database (slow corner alone, flow
constraints, global-route parasitics) reads setup -101.2 ps, TNS -5.55 ns
after the hold repair, against the repair's -32.1 ps before it. The violating
endpoints: ``u_input_stage/part_data`` 122, survivor returns' ``stored_q`` 102,
``entry_match_q`` 57, ``u_l1_unit/fill_data_reg`` 13, others 28. The worst::

  cand_data[186] -> u_input_stage/part_data[186]
    input delay 376 ps from the reference pin's 1,026.8 ps
    hold25014, hold21961, hold21962 (HB4xp67): 146 + 150 + 121 ps at SS
    slack -101.2 ps

With the fast corner alone the same path holds +95.5 ps of hold slack
(reference pin ``fill_credit_q[1]`` at 534.9 ps, capture clock at 625.8 ps),
and the same with the slow and fast corners loaded together, as the flow loads
them; so on this database at least one of its three delay cells is more than
hold needs. Over the whole database, with the fast corner alone, 505 of the
2,883 ``hold*`` cells have more than 60 ps of hold slack at their output and 36
more than 120 ps (an HB4xp67 delays about 50 ps at FF). Why the repairs at the
tree and at global route put them there is not found: ``hold21961`` and
``hold21962`` come from the tree's repair, ``hold25014`` from global route's,
and the input delay's reference pin is chosen again from the tree as it stands
each time the constraints are read (with the slow corner alone it is
``u_l1_unit/fill_credit_count[0][0]`` at 1,026.8 ps). This is the class to
take out first, before detailed route.

All three delay cells of the worst path were already in the tree's
database (``4_1_cts.odb``), so the tree's hold repair put them there. Read with
the constraints that the flow writes at the tree (``4_cts.sdc``, whose
reference pin for the candidate inputs is ``g_group[2].u_batch_group/age_q[0][16]``),
the capture register ``u_input_stage/part_data[186]`` is clocked 101.7 ps
before the reference pin at SS (911.0 against 1,012.7 ps) and 101.2 ps after it
at FF (625.8 against 524.6 ps): the skew between the two changes sign between
the corners. Hold at FF then asks about 95 ps of data path, which delay cells
give at two to three times that delay at SS. On the capture branch the
balance's delay cell ``clock_balance_1054`` (HB4xp67) delays 103.7 ps at SS and
87.1 ps at FF, where the reference branch's ``clock_balance_734`` (HB4xp67)
delays 38.0 ps at FF. The balance sets the registers' arrivals at SS only; how
its delay cells scale to FF against the tree's BUFx12 is the lead to follow.
With one of the three cells taken out the path would still hold about 31 ps at
FF on this reading.

A probe in a scratch session on the global route's database (both corners,
placement parasitics, so its figures differ from global route's): the 126
hold cells on failing setup paths with more than 70 ps of hold slack at their
output were taken out one at a time, each only while it still met both
conditions, which left 44 removed. Setup TNS went from -5.09 to -3.60 ns, the
worst setup slack stayed at -135.7 ps, and the worst hold slack went from
+3.1 to -11.4 ps. The surplus cells are part of the TNS, not of the worst path
on this reading; the probe changed no database of the run.

Review figures at global route
------------------------------

``scripts/review_figures.py`` on the global route's database
(``review_global_route.txt``; ``review_placement.txt`` holds the same at
placement)::

  D11  ch01 fence 393 members, ch12 fence 1,195 (the upper broadcast copy's 896
       cells among them), no other cells inside either; largest displacement
       from global placement 2.9 um (ch01) and 2.8 um (ch12);
       placement check: no violation (FLW-0012)
  D12  outside the fences: ch01 4.8%, ch12 13.3% after hold repair
  D15  band 62.9% after the tree and hold repair (below 70%); region under the
       notch 45.8%; die 114,853 um2, the L 86,140 um2
  D14  east channel, guide-based track use, worst cut:
       beside u_partition3 and the notch region: M3 59%, M5 63%, M7 68%
       beside u_partition0 and u_partition1:     M3 60%, M5 60%, M7 40%
  D16  M7 over u_partition2: 518 nets on 1,635 tracks (32%) at the worst cut,
       power straps taken off; E7: over its east 20 um, 24 nets on 278 tracks (9%)

The fence of ch12 held 1,651 members in the first placement (7 threads) and
1,195 in this one: the first had 456 buffers of the placement step (``place*``) on the
upper copy's outputs at the time the fences were made, this one none.

Decided
-------

- A legalisation that fails on a cell left in an obstruction runs again with
  that cell at the obstruction's edge.
- No scan chain starts on an APB flop.
- Global route ends with no overflow and setup at -32.1 ps after its setup
  repair (within 5% of the period), but the hold repair that follows takes it
  to -101.2 ps on candidate inputs and survivor returns; detailed route waits
  until the surplus hold cells are understood and taken out.
