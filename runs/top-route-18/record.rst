ibar_icf detailed route of top-route-17, and the routed ECO with its hold trim
==============================================================================

This run takes top-route-17's global route (flow at aad47e1; no flow file
changed since, checked with ``git diff aad47e1 -- flow constraints rtl``)
through detailed route, fill and the final report at 10 threads
(``make -o part-final-views -o part-views -o top-grt top-final FLOW_CORES=10``),
then through the routed ECO (``make top-eco``) with the hold trim of c21d1c7.

Why route at -87 ps
-------------------

The flow's own constraint at global route (5_1_grt.sdc, whose input delays
keep the reference register that the tree's session chose) reads, one corner a
session in OpenSTA with global-route parasitics::

  SS  setup -87.1 ps, TNS -3.86 ns, 276 endpoints; hold +9.8 ps
  FF  setup met; hold -9.7 ps (u_input_stage/part_data[273], the candidate port)

That is 9.3% of the period, over the 5% that a route should start from. The
failing endpoints by class, with the hold slack at their D pin at each corner
(worst over every path into the pin)::

  class                                   ends  worst hold SS  worst hold FF  median SS / FF
  g_group[].u_surv_return/stored_q          102        68.9          11.6       110.3 / 37.2
  u_input_stage/part_data (candidate port)   78       156.5          41.5       177.0 / 52.1
  g_group[].u_batch_group/entry_match_q      57        87.4          38.1       129.8 / 59.7
  g_group[].u_batch_group/ready_q            11        60.3          27.2        84.6 / 35.8
  others                                     28

The 21 worst endpoints are all candidate-port captures, from -87.1 to -31.3 ps,
and each keeps more hold slack at both corners than one of its own hold cells
delays: the worst, ``cand_data[186]`` into ``u_input_stage/part_data[186]``,
runs through three HB4 cells (``hold25014``, ``hold21961``, ``hold21962``,
118.2, 116.5 and 86.7 ps at SS; 53.5, 53.4 and 41.8 ps at FF) with +96.6 ps of
hold at FF and +266.3 ps at SS in the functional mode, and +106.2 / +282.0 ps
in shift. Two of the cells came from the hold repair after the tree, one from
the hold repair at global route, each on estimated parasitics. The rest of the
failing endpoints lie within 33 ps. Since the surplus hold cells can be taken
out on the routed layout, where the parasitics are extracted, the route was
started, and the routed ECO was given a trim of such cells
(``flow/ibar_icf/hold_surplus.tcl``, ``flow/ibar_icf/eco_trim.tcl``).

Neither corner nor the number of corners loaded explains the surplus: a session
with both corners loaded reads the worst path's hold as +85.1 ps at FF and
+256.5 ps at SS, the same as one corner a session on the database as it stands.
Input paths timed from a reference register get no clock reconvergence credit
(the report shows 0.00 ps of pessimism removed), so the 5% derates act on the
whole latency of about 1,000 ps at SS at both ends of the check: some 100 ps at
SS and 60 ps at FF that a register-to-register path of the same clock does not
carry. The tree's latency comes from the partitions' clock pins, fed about
760 ps after the clock port at SS, plus their own 230 ps; the register tree
takes 11 BUFx12 (265 ps) from the tree builder and up to 1,731 delay cells from
the clock balance to meet that. A shorter tree would cut the derates' share on
every port path; that is for a later tree.

The trim on global route (test)
-------------------------------

The six tables (three modes, two corners) were made on 5_1_grt.odb with
global-route parasitics: the functional mode at SS named 465 hold cells on
paths under 10 ps of setup; 229 of them keep at least 18 ps of hold after their
own delay in all six readings, and one per hold endpoint gives 108. In a
scratch session the removal went through and the candidate-port endpoints left
the 30 worst; the session's timing used placement parasitics for the merged
nets, so its slack figures are not taken as results.

Detailed route
--------------

``make -o part-final-views -o part-views -o top-grt top-final FLOW_CORES=10``
from 22:51 to 00:27 UTC: detailed route 1 h 32 min (stock passes, 27 GB peak),
fill, final report and GDS. Violations after each pass::

  48,117  12,847  11,756  1,159  418  300  202  150  107  77  52  34  20  20
  9  8  8  8  8  6  6  2  2  2  2  2  2  1 ... 1 (to the last pass)

1,088,308 um of wire (M2 134,456, M3 302,078, M4 201,949, M5 140,415, M6
108,419, M7 200,987 um) and 1,109,505 vias. The one violation left is an M6
short of ``g_group[1].u_batch_group/net14224`` against u_partition3's
obstruction at its west edge (x = 128.72 um, y = 125.4 um), where it had stood
since pass 27; the pass-15 report also held an M6 short and spacing marker at
the same edge and five shorts and spacing markers among the candidate port's
hold cells at the band's west end (x = 6.3 um, y = 47.5 to 50.2 um), which
later passes cleared. This is the first closed detailed route of the present
RTL and floorplan. ``routed.png`` is the layout picture (blocks grey, banks
orange, standard cells blue, the notch hatched).

.. image:: routed.png

Routed timing before the ECO
----------------------------

One mode and corner a session on the routed database with its extracted
parasitics (the six hold surplus sessions of the ECO)::

  func / capture SS   setup -124.9 ps   hold -55.5 ps
  func / capture FF   setup +200.3 ps   hold -49.7 ps
  shift SS            setup +295.8 ps   hold -161.7 ps
  shift FF            setup +513.9 ps   hold -79.0 ps

Setup came out 25 ps worse than at global route (-99.4 ps with the same
constraints), where the kit's note for this size expected it 20 to 45 ps
better. Failing setup endpoints at SS by class: survivor return stored_q 135,
candidate port part_data 86, batch entry_match_q 78, age_q 28. Failing hold:
in func, the SI pins of group 0's survivor return bank entries (46 at SS, worst
-55.5 ps from u_batch_readout/out_q, a scan hop between units) and the
partitions' outputs into their channel registers (surv_ray_q, surv_instance_q,
miss_line_q; -49.7 ps at FF); in shift, the top's scan inputs into the
partitions' scan inputs (-161.7 ps at SS into u_partition3/scan_in[3]) and the
partitions' scan outputs to the scan_out ports.

The worst shift path shows the cause: the shift phase reaches u_partition3's
clock pin through the phase's clock gate (ICGx1 driving 30 fF, 471 ps slew) and
the partition's clock multiplexer driving 34 fF straight into the pin (326 ps
slew at the pin), so the view's hold constraint reads 139 ps; the data comes
from scan_in[27] on the north edge through one BUFx12f driving 83 fF (about
380 um of wire) at a 691 ps slew. These nets' slews at global route were not
read in this run.

Sign-off on the routed layout before the ECO (``signoff run`` with a copy of
signoff/ibar_icf.toml whose files name the base variant's 6_final, kept under
build/check, ``--only`` without DRC, LVS and the function checks, ``-j 4``,
output in build/check/top18_base)::

  PASS  lock, placement, size, structure, grid, power, macros, parasitics, corners
  FAIL  crossings   7 of 11 (mended in dfb39d3: 12 of 12 with --only crossings)
  FAIL  electrical  1 of 19: slew 174 pins over at SS, worst 0.54 ns at the
        first buffer under a survivor bank entry's clock gate (ICGx1 driving its
        subtree's root); 52 at TT and 50 at FF (wire13391/A 0.43 ns);
        capacitance 24.4 fF on the last APB clock delay cell (23.04 allowed)
  FAIL  slack       40 of 54: setup func SS -147.5 ps (cand_data[186] into
        u_input_stage/part_data[186]), 557 endpoints, TNS -18.0 ns; hold func SS
        -55.5 ps (98 endpoints), TT -40.7, FF -49.7 ps (351); shift hold SS
        -161.7 ps (46), TT -89.9, FF -79.0 ps; shift output hold SS -96.2 ps
        (scan_out[7] from u_partition0)

Routed ECO
----------

The ECO (flow/eco.tcl with the top's hooks) ran three times on the routed
database. The first two stopped in global route and changed nothing: the
incremental route stopped on loading the routed top's stored guides
(``GRT-0703 No segment was found in the routing that connects to the pin
position``), with and without the flow's wrapper of global_route (d3bde19); a
full global route without the flow's congestion passes stopped on congestion
(GRT-0116). The third (8d9f6d4, the commands of ``make top-eco`` from its
eco.tcl step, since the six hold surplus tables of the first attempt stood for
the same database) makes its edits, routes every net globally once with the
flow's passes and its overflow let through, and detailed route routes the
nets that lost their wires, bounded at ten passes (since e490b43, 64). In the
ECO's session (flow constraint, slow and fast corners loaded, the route's
extracted parasitics; merged and new nets read without parasitics until the
final report)::

  start                    setup -126.9 ps  TNS -14.46 ns  hold -55.5 ps
  after the trim           setup  -95.7 ps  TNS -12.22 ns  (52 cells out;
                           101 of 453 cells on paths under 10 ps of setup had
                           surplus in all six tables)
  after 212 Vt swaps       setup  -74.7 ps  TNS  -6.64 ns  (36 slew drivers)
  hold repair              705 endpoints, 598 HB and buffer cells, stopped by
                           its 5% bound with misses left (RSZ-0064)
  nets routed again        6,156 (4,912 of them beside the new cells, 1 of the
                           route's last violation)
  global route             56 overflowing gcells on 188 nets before its reroute
                           round, let through
  detailed route           23,660 violations after the first pass, which covers
                           the whole top again

The route after the ECO: 23,660, 2,145, 1,249, 201, 58, 29, 17, 17, 6, 6 and 4
violations after its ten passes (47 min 42 s), the four at the east channel's
edges against the partitions' obstructions: M2 shorts of ``part_bist_fail[6]``
and ``[7]`` at u_partition2's east edge (x = 117.2 um) and M4 and M6 spacing
markers at u_partition3's west edge (x = 128.7 um). The short that detailed
route had left is gone. The final report and GDS of the eco variant followed.

Sign-off after the ECO
----------------------

``signoff run signoff/ibar_icf.toml --only lock,placement,size,structure,
crossings,grid,power,macros,parasitics,corners,electrical,slack,ir,routing,drc,
lvs,equiv,clocks,sdc,constrained,exceptions -j 6 --out build/check/top18_eco``
at 8d9f6d4 (a first attempt at -j 10 was ended by the machine's out-of-memory
killer beside the own scripts and the pre-ECO run, which it ended too; see
below). ``signoff_eco.txt`` holds the tool's lines as they came::

  PASS  lock, placement, size, structure, crossings (12 of 12), grid, equiv,
        macros, power, parasitics, corners
  FAIL  lvs      7 of 8: the layout traces clean; the one failure is the
        pending row ibar_icf:lvs, under which nothing fails any more
  OPEN  electrical  1 of 19: slew 312 pins over at SS (147 at TT, 144 at FF),
        worst 0.56 ns at the first buffer under a survivor bank entry's clock
        gate and 0.55 ns at input426/A; capacitance 24.6 fF on the last APB
        clock delay cell
  OPEN  slack    44 of 54: setup func SS -275.5 ps (cand_data[353] into
        u_input_stage/part_data[353]), 847 endpoints, TNS -26.3 ns; hold func
        SS -9.9 ps (3 endpoints), met at TT and FF; shift hold SS -159.7 ps
        (17 endpoints), TT -89.6, FF -78.6 ps; shift output hold -97.0 ps

Later lines of the same run::

  OPEN  ir       1 of 2: VDD 2.42% at bank 5 (the tool item, unchanged); VSS passes
  OPEN  routing  5 of 8: the ECO route's four markers (M2 shorts of
        part_bist_fail[6] and [7] at 117.366 um, M4 and M6 spacing at
        128.7 um), each against a partition's obstruction
  FAIL  drc      3 of 4: the deck finds nothing beyond the markers of the 19
        rules that the kit's stock blocks break too (239,981, not judged) on
        the 234 of the die's 1,170 windows that it draws; the one failure is
        the pending row ibar_icf:drc, now removed

The checks sdc, constrained, exceptions and clocks wait for an audit session
a mode at SS, each single-threaded on the flattened top: func took about 52
minutes and shift about 56; the capture audit was ended at 12 minutes to land
the session, so these four checks end in an error (openroad exited with -15)
and their verdicts on this layout are not known. The run's last line::

  SIGNOFF FAIL ibar_icf (not signed off): 11 passed; failed: drc, lvs, sdc,
  constrained, exceptions; open: routing, ir, slack, clocks, electrical

drc and lvs fail only on their pending rows, since removed. The figures line
gives 76,215 synthesized cells, 218.73 mW, 1,102,100 um of wire, setup
-275.5 ps and hold -159.7 ps (shift).

Against the reading before the ECO, hold in func went from -55.5 / -40.7 /
-49.7 ps to -9.9 ps / met / met, and setup from -147.5 ps (557 endpoints) to
-275.5 ps (847). The worst path now runs from the port over 28 fF (225 ps
slew) into a hold cell of the repair at global route (hold24964, HB4) that
drives 15 fF at a 361 ps slew, 310 ps in that one cell. The ECO's own session
read -74.7 ps after its trim and Vt swaps, on the route's parasitics; its 598
hold cells and the new routes of 6,156 nets lie between that reading and this
one, and which of them cost the setup is not yet separated. Shift hold is
unchanged, as the ECO repairs hold in the flow's constraint only.

Own scripts on the ECO result
-----------------------------

The scripts of ``make signoff`` (scripts/signoff.sh), one by one, on the eco
variant's final netlist and parasitics with the partition's of part-rebuild-2
(logs under build, summary in this record)::

  flat timing, slow   func setup -275.6 ps (TNS -26.3 ns), hold -9.9 ps;
                      shift setup -440.7 ps (into the partitions), hold -53.5 ps;
                      capture setup -273.4 ps, hold -9.9 ps
  flat timing, fast   func setup +154.3 ps, hold -1.1 ps; shift setup +162.6 ps,
                      hold -19.0 ps; capture setup +153.3 ps, hold -2.3 ps
  scan shift simulation   PASS (SCAN SHIFT PASS, activity window written)
  BIST simulation         PASS on seeds 1, 2 and 3 (the stuck cell reads
                          BIST_FAIL 000200)
  four-state simulation   PASS
  static IR, shift at 1.25 times   PASS, VDD 0.77% (top 4.23 mV, partition
                          1.14 mV), VSS 0.71%, against 3%
  targets                 PASS (partition 54.07%, SLVT 17.4% and 24.0%,
                          channels 11.88 and 11.81 um, chains within 0.13%)

The slow flat run was first ended by the out-of-memory killer in its capture
mode, beside the sign-off at -j 10; capture was run again alone. The workload
IR sum (scripts/ir_func.py) ran on the sign-off's report of this layout (the
sign-off's folder linked under build/check/irfunc18, since the script names
its input relative to the project; a folder outside it stopped the script at
its output line)::

  top: banks at 1.0 mW, partitions at 28.48 mW, total 171.96 mW
  rail   top_pct part_pct  sum_pct  limit  result
  VDD      1.370    0.346    1.716    2.4  PASS
  VSS      1.337    0.346    1.683    2.4  PASS

Hand-off
--------

``make -o part-final-views -o part-views -o top-eco top-final-views`` wrote the
top's timing views from the eco variant's final database, one corner a session
and without input drivers; ``make ... handoff HANDOFF_RUN=top-route-18`` then
built the top's files and the manifest::

  MANIFEST PASS: 38 files of icf_partition, ibar_icf, written to build/handoff/MANIFEST.txt

The partition's files are those of part-rebuild-2 (its Liberty of
part-views-fix-1); the top's (GDS with the partitions and banks merged, LEF,
Liberty at SS, TT and FF, netlist, SPEF, the three modes' SDC, scan chain
order and timing reports) come from this run's ECO database, which is not
signed off. The timing reports' first lines agree with the sign-off after the
ECO::

  TIMING ibar_icf func slow    setup_wns -275.5 setup_tns -26323.5 hold_wns -9.9 hold_tns -20.1
  TIMING ibar_icf func fast    setup_wns  153.3 setup_tns      0.0 hold_wns  0.6 hold_tns   0.0
  TIMING ibar_icf shift slow   setup_wns  295.8 setup_tns      0.0 hold_wns -159.7 hold_tns -2128.2
  TIMING ibar_icf shift fast   setup_wns  514.0 setup_tns      0.0 hold_wns -78.6 hold_tns -698.4
  TIMING ibar_icf capture slow setup_wns -275.5 setup_tns -26323.5 hold_wns -9.9 hold_tns -20.1
