Run table
=========

Every run that decided something, with its record in the folder of the same
name. Flow runs are at the slow corner with ideal clocks unless the record says
otherwise; slack is in ps, area in um2. DRC is not counted before routing.

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells (area)
     - Decided
   * - part-synth-1
     - icf_partition
     - synthesis
     -
     -
     -
     -
     -
     - 39,651 (7,080 with SRAMs)
     - first synthesis of the full RTL sizes the partition
   * - part-place-1
     - icf_partition
     - placement repair
     - +1.9
     - 0
     - met
     -
     -
     - 31,163 (6,883, 44.6%)
     - a 124.2 um core is too large, resized to 113.4 um for 54%
   * - part-gpl-1
     - icf_partition
     - global placement
     -
     -
     -
     -
     -
     -
     - the CI checks found unconnected supplies, untimed gated registers, idle SI pins and a rail without vias, all fixed
   * - part-place-2
     - icf_partition
     - placement repair
     - +36.7
     - 0
     - +15.3
     -
     -
     - 31,152 (6,873, 53.4%)
     - the partition's placement, repeated exactly at 8 threads
   * - part-cts-1
     - icf_partition
     - clock tree
     - -299.1
     - -26,787
     - 1,417 misses
     -
     -
     -
     - the stock hold repair fails (RSZ-0060), so the tree is kept only for the timing view
   * - top-synth-1
     - ibar_icf
     - synthesis
     -
     -
     -
     -
     -
     - 87,289
     - the first top was 2.4 times its planned cells
   * - top-place-1
     - ibar_icf
     - placement repair
     - -165.2
     - -93,448
     - +31.9
     - 0.240
     -
     - 88,601 (85.8% of the L)
     - the L floorplan holds, the band is too full, and batch_ready and the slot compare are long paths
   * - part-place-3
     - icf_partition
     - placement repair
     - +36.7
     - 0
     - +15.3
     -
     -
     - 31,148 (53.4%)
     - the partition from the current RTL, equal to part-place-2
   * - top-place-2
     - ibar_icf
     - placement repair
     - -23.1
     - -93.7
     - +26.1
     - 0.194
     -
     - 66,700 (82.4% of the L)
     - the reduced top is within 47 ps; the worst path is the batch group's loop, and shift misses by 1,146 ps on the unbuffered scan_en
   * - part-route-1
     - icf_partition
     - detailed route (stopped)
     - +10.2
     -
     - +7.7
     - 0
     - DRT-0255
     - 5,368 hold buffers
     - SRAM origins off the M4 track pitch leave their pins without access; the tree's leaf search must skip gated branches
   * - part-route-2
     - icf_partition
     - GDS and sign-off
     - -10.8
     - -24.9
     - +3.4
     - 0
     - 0
     - 37,792 (58.1%)
     - SIGNOFF OPEN: slack at six SRAM address pins and slew on 53 pins open, 25 checks pass
   * - part-eco-1
     - icf_partition
     - ECO (stopped)
     -
     -
     -
     - GRT-0232
     -
     - 3,134 nets rerouted
     - repair with placement parasitics adds needless hold buffers; the ECO must read the extracted parasitics
   * - top-place-3
     - ibar_icf
     - global placement (stopped)
     -
     -
     -
     - 0.193
     -
     - 9,864 um2 of cells
     - the routability mode diverges over the partitions; the band is raised to 53.73 um and the mode is off
   * - top-place-5
     - ibar_icf
     - placement repair
     - -215
     -
     -
     -
     -
     - 64,272 um2 design area (60%)
     - the throughput fix puts the batch group's loop to the bank write registers 190 ps over the period
   * - top-cts-1
     - ibar_icf
     - clock tree and repair
     - -210.0
     - -3,744.7
     - +6.3
     -
     -
     - 14,616 hold buffers
     - the group's write path stays 210 ps over the period; setup repair is bounded to 20 iterations
   * - top-grt-1
     - ibar_icf
     - global route (stopped)
     -
     -
     -
     - growing (56,358 tracks in the listed tiles)
     -
     -
     - the east channel's foot and the channel crossings are too full for the groups' logic and the hold buffers
   * - part-route-3
     - icf_partition
     - detailed route, stopped
     - -78.7 before repair
     -
     - -31.4 before repair, 5,015 + 199 buffers
     - 0
     -
     -
     - each SRAM gets its own clock buffer; scan inputs are most hold misses, so chains are stitched again after the tree
   * - part-route-4
     - icf_partition
     - GDS, sign-off
     - -3.1
     - -3.1
     - +2.3
     - 0
     - 0
     - 34,020 (7,207, 52.0%)
     - routed clean at 52%; one setup endpoint and 17 slew pins go to the ECO
   * - part-eco-2
     - icf_partition
     - Vt-swap ECO, sign-off
     - +9.9
     - 0
     - +2.3
     -
     - 0
     - 34,020 (7,207, 52.0%)
     - SIGNOFF PASS, 27 checks
   * - top-place-6
     - ibar_icf
     - placement repair
     - -98
     -
     -
     -
     -
     - (9,258 std cells)
     - the group path is within 4 ps after the RTL change; scan_out ends far from its ports
   * - top-place-7
     - ibar_icf
     - placement repair
     - -60
     -
     -
     -
     -
     - (9,258 std cells)
     - chains end at their ports; the scan_out miss under ideal clocks comes from the partitions' latency
   * - top-cts-trials
     - ibar_icf
     - clock tree, before repair
     - -118 to -177
     -
     - -118 to -154
     -
     -
     -
     - AO22x2 root and balanced levels kept; 408 ps skew between gated and ungated registers stays
   * - top-route-1
     - ibar_icf
     - global route, stopped
     - -238.1
     - -2,508
     - +6.9, 3,953 buffers
     - 32,914 tracks in the listed tiles
     -
     -
     - global route restarted its passes as it dropped clock NDRs; rules now taken off before it
   * - top-route-2
     - ibar_icf
     - global route
     -
     -
     -
     - 203,595 (M3 146,009)
     -
     -
     - the stage completes over the overflow without antenna repair
   * - top-route-3
     - ibar_icf
     - detailed route, GDS
     -
     -
     -
     -
     - 57,175 router violations
     -
     - first routed top and GDS; sign-off not yet run
   * - top-signoff-1
     - ibar_icf
     - whole sign-off run on top-route-3
     - -1,798.4 (shift SS)
     - -522.2 ns (func SS)
     - -537.9 (shift SS)
     -
     - 55,838 router violations, 3,873 DRC
     -
     - FAIL, 17 pass, 11 fail; global route had no vertical layer over the partitions
   * - netsim-3
     - ibar_icf
     - own netlist scripts on top-route-3
     -
     -
     -
     -
     -
     -
     - scan shift, BIST and four-state pass on the final netlist
   * - top-route-4
     - ibar_icf
     - placed again, detailed route, GDS
     - -245.1
     - -8,780
     - +7.5, 4,799 buffers
     - 5,595 (M6 2,085)
     - 2,376 router markers after five passes
     -
     - M8 opened at no capacity keeps M7 free over the partitions; east channel is the last hotspot
   * - top-signoff-2
     - ibar_icf
     - whole sign-off run on top-route-4
     - -1,873.7 (shift SS)
     - -443.6 ns (func SS)
     - -457.5 (shift SS)
     -
     - 2,525 router violations, 440 DRC, 59 shorts
     - 60,576 logic cells
     - FAIL, 20 pass, 7 fail, 2 open; gatesim, macros, crossings and structure pass
   * - netsim-4
     - ibar_icf
     - own scripts on top-route-4's final netlists
     -
     -
     -
     -
     -
     -
     - scan, BIST, four-state, shift IR and targets pass; flat timing and workload IR fail
   * - part-route-5
     - icf_partition
     - GDS on the 116.64 um die
     - +0.9 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     -
     - 0 after eight passes
     - 34,222 placed (54.07%)
     - the tree and hold repair add 2.6 points to the placed 51.5%; the ECO needs a setup margin
   * - part-eco-3
     - icf_partition
     - Vt swaps under 10 ps, whole sign-off
     - +10.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     -
     - 0
     - 30 cells to SLVT
     - SIGNOFF PASS, 27 checks; IR 0.35%
   * - top-place-8
     - ibar_icf
     - placement repair on the new floorplan
     - -64.2
     - -401
     - met
     -
     -
     - east channel 1,216 cells (was 11,900)
     - fences made after global placement, on the rows' sites
   * - top-route-5
     - ibar_icf
     - global route (stopped twice)
     -
     -
     -
     - 20,000 gcells, then 1,316 over ch12 and the partitions
     -
     - 1,580 then 673 nets over u_partition2
     - inverters go into the fences with their registers; channels closed whole; the tree now starts from the repaired placement
   * - top-cts-2
     - ibar_icf
     - clock tree and its repair
     - -456.0 (flow)
     - -7,502
     - +0.1, 5,320 buffers
     -
     -
     - clk registers 627 to 810 ps, port 666 to 724 ps
     - scan stitch after the tree rewired two logic gates; fixed, and make check-drivers added
   * - top-route-6
     - ibar_icf
     - global route, 30 extra passes
     -
     -
     -
     - 1,480 (M6 759, M5 230, M2 184)
     -
     -
     - pins over u_partition0 and the band's horizontal layers hold the rest; not routed
   * - top-route-7
     - ibar_icf
     - placed again, tree, global route with 30 extra passes
     - -210.9 (flow, after the tree)
     - -10,980
     - +5.5
     - 465 (M6 291); ch12's mouth to the east channel
     -
     -
     - band and north edge clear; ch12's horizontal demand is what remains; not routed
   * - top-cts-3
     - ibar_icf
     - clock tree experiments on the placement of top-route-7
     - -179.7 (before repair)
     -
     - -157.4 (before repair)
     -
     -
     - gated registers 626 to 779 ps (236 ps spread before)
     - gate clusters of at most 2 in 60 um; -balance_levels is obsolete; port registers balanced by delay cells
   * - top-route-8
     - ibar_icf
     - placed, tree, global route (10 passes, overflow let through), detailed route bounded at 3 passes, fill
     - -248.4 after the tree, -118.1 after repair at global route (flow)
     - -109,633 (flow)
     - -145.4 (flow, RSZ-0064)
     - 403 (M5 205, M6 110); ch12's mouth clear
     - 12,973 router violations, 10,777 at the band's west end
     - port registers 738.6 to 784.2 ps (flow)
     - a measuring route only; the west edge's pin access and the survivor returns' placement are next
   * - top-grid-trials
     - ibar_icf
     - grid rebuilt on top-route-8's routed layout, VDD drop by PSM
     -
     -
     -
     -
     -
     -
     - M8 mesh and five-strap M9 bundles under 16 um pads: 2.41% with sign-off's bank power, 1.34% with 1.0 mW a bank (7.16% as built)
   * - top-route-9
     - ibar_icf
     - placed, tree, global route (10 passes, overflow let through), detailed route bounded at 10 passes, fill
     - -240.4 after the tree, -129.7 after repair at global route (flow)
     - -105,680 (flow, after the tree)
     - -88.6 (flow, RSZ-0064)
     - 384 (M7 217, M6 91); band's west end clear
     - 401 router violations, none at the band's west end
     - 2,589 hold buffers (HB4xp67), 1,103 in the west strip
     - HB delay cells for hold and pins above the banks cleared the west end; no sign-off yet
   * - eco-test-1
     - icf_partition
     - test of the top's hold ECO stage on the routed partition (variant ecotest)
     - +10.36 after the Vt swaps
     -
     - 85 HB cells for 87 endpoints under 10 ps
     -
     - detailed route stopped, DRT-1231
     -
     - the stage does not yet work; the top's hold misses stay open
   * - eco-test-2
     - icf_partition
     - the same test with the DRT-1231 retry (variant ecotest, own work folder)
     - +10.36 after the Vt swaps
     -
     - 85 HB cells for 87 endpoints under 10 ps
     -
     - the retry passed the stopping pin; 19,493 violations after the route's first pass, not finished
     -
     - the retry works; routing 1,697 neighbour nets again costs most of a full route
   * - top-eco-2
     - ibar_icf
     - top-route-18's route through the routed ECO again: shift hold cells at SS and FF on the routed parasitics (119 HB4), trim, Vt swaps, hold repair, 1,244 nets routed again (no neighbour nets), 53 detailed passes in 1 h 54 min; sign-off without the function checks
     - sign-off -288.1 at SS (four endpoints under -100, the rest within -94)
     - sign-off -12.7 ns
     - sign-off func -12.8 SS / met / met; shift -12.8 SS, -10.9 FF
     - 4 gcells in the ECO's global route
     - 1 router marker (M2 short of a shift hold cell at u_partition2's edge); DRC and LVS pass
     - 153 slew pins at SS; port skew 60.0 ps at SS; clock slew 289 ps at TT
     - shift hold and output hold mended; TNS halved; sdc, constrained and exceptions pass; the ECO's hold repair puts its cell at an input port's edge and costs the candidate port up to 288 ps
   * - part-rebuild-3
     - icf_partition
     - rebuilt from an empty build folder on a new machine through route, ECO, views and the whole sign-off (8 threads)
     - +10.36
     - 0
     - +5.06
     - 0
     - 0 router violations (15,101 to 0 in 8 passes)
     - as part-eco-3
     - SIGNOFF PASS, 27 checks; power 29.14 mW from the new workload, recorded
   * - top-place-12
     - ibar_icf
     - placement and its repair again with PLACE_DENSITY 0.70 (8 threads)
     - -24.9 (10 endpoints)
     - -0.1 ns
     -
     -
     -
     - band 8,947 um2, under the notch 1,723 um2
     - the band holds its units at 0.70; two survivor buffers still partly under the notch; goes on to the clock tree
   * - top-route-19
     - ibar_icf
     - clock tree, shift hold sessions and global route with its repair from top-place-12 (8 threads)
     - -58.7 after the setup repair (589 endpoints)
     - -6.6 ns
     - +8.0 after 295 hold buffers
     - 0
     -
     - 1,725 tree delay cells; port registers 982.5 to 1060.6 ps, 2 over 47 ps
     - no overflow; setup 6% of the period, so not routed in detail until the survivor buffers stand with their groups
   * - top-place-13
     - ibar_icf
     - global placement trials from top-place-12's pins (4 to 6 threads), three taken through placement repair
     - -2.0 (2 endpoints) for the chosen settings
     - -3.9 ps
     -
     -
     -
     - 465 cells left in the notch and partitions by global placement, then moved
     - step coefficient 1.02, density 0.78, return and age limit registers anchored, the region under the notch closed but for a strip, stray cells moved to what they connect to
   * - top-place-14
     - ibar_icf
     - synthesis, floorplan, placement and its repair with the settings of top-place-13 (8 threads)
     - +2.9
     - 0
     -
     -
     -
     - 82,405 cells at synthesis (RTL 08e24c1); band 10,595 um2 (72%), under the notch 871 um2
     - every survivor buffer beside its batch group; goes on to the clock tree
   * - top-route-20
     - ibar_icf
     - clock tree, shift hold sessions and global route with its repair from top-place-14 (8 threads); detailed route at 12 threads stopped in its seventh pass
     - -14.3 after the setup repair (72 endpoints)
     - -0.12 ns
     - +7.4 after 200 hold buffers
     - 0
     - 10,026 router markers after pass 5, 9,138 of them in two tiles at the band's west end
     - 1,016 tree delay cells, 2,043 hold cells after the tree; 1,158,678 um of global route
     - the corner by the candidate pins fills to 96% with group 0's survivor buffer and the port's hold cells; keep it for the port in the next placement
   * - top-place-15
     - ibar_icf
     - floorplan, placement and its repair with the rows by the candidate pins closed to global placement (12 threads), after trials f1 and f2 at 6 threads
     - +0.4
     - 0
     -
     -
     -
     - corner tiles 73.7 and 74.2 um2 of 247 (173.5 and 194.8 at global placement before); band 10,592 um2
     - the corner stays free for the port; goes on to the clock tree
   * - top-route-21
     - ibar_icf
     - clock tree, shift hold sessions and global route with its repair from top-place-15 (14 threads); detailed route at 12 threads; sign-off before the ECO
     - +10.6 after the setup repair; sign-off -30.4 at SS (69 endpoints)
     - sign-off -0.47 ns
     - +5.5 after 381 hold buffers; sign-off -38.5 at FF (20 endpoints)
     - 0
     - 0 router violations after 30 passes (127 minutes)
     - 1,039 tree delay cells, 20 hold cells after the tree; 1,147,502 um of global route, 982,425 um routed; west corner tiles 88.7 and 134.1 um2 of 247 after the tree
     - the corner kept for the port routes; the misses go to the ECO (top-eco-3)
   * - top-eco-3
     - ibar_icf
     - top-route-21's route through the routed ECO: shift hold cells at SS and FF (13 each), 8 hold cells trimmed, 220 cells to SLVT, 136 hold cells, 278 nets routed again, 6 detailed passes (10 threads); whole sign-off with the function checks
     - sign-off: func met at every corner; shift output setup -124.0 at SS (APB read, 18 endpoints)
     - sign-off: 0 in func; -0.90 ns in shift (the APB read)
     - sign-off func met; shift -24.3 SS / -2.0 TT / -3.7 FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 55 slew pins at SS (17 TT, 7 FF)
     - functional timing closed; the shift misses and the slew go to a second ECO round
   * - top-eco-4
     - ibar_icf
     - second routed ECO round on top-eco-3 (eco2, 12 threads): leaf 144 moved to an earlier clock net, a buffer on q[166]'s clock pin, 78 slew repeaters, 79 repeaters and 68 SLVT cells on the shift paths under 30 ps, 21 shift delay cells, 8 hold buffers; 297 nets routed again, 6 detailed passes; whole sign-off with --record
     - sign-off: func met; shift output setup met (from -124.0)
     - sign-off: 0
     - sign-off: func -4.1 at FF (5 endpoints); shift -3.5 at SS (1 endpoint), met at TT and FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 6 slew pins at SS, 1 at FF; port skew 54.2 ps at SS (14 registers of one leaf), met at TT and FF; clock slew met
     - the APB read and the shift hold closed by repeaters and delay cells; the few misses left go to a third round and a Vt-only fourth
   * - top-eco-5
     - ibar_icf
     - third routed ECO round on top-eco-4 (eco3, 12 threads): 7 slew repeaters, 1 shift delay cell with 6 repeaters on its feed, 21 hold buffers, 5 detailed passes; fourth round (eco4) of Vt swaps alone, two clock balance cells to SLVT; whole sign-off with --record
     - sign-off: met in every mode at every corner
     - sign-off: 0
     - sign-off: func met; shift -13.4 at SS (1 endpoint, against the partition view's hold time; flat timing +15.8), met at TT and FF
     - 0
     - 0 router violations; DRC and LVS pass
     - slew, capacitance, port skew and clock slew met; 89,426 cells, 21.9% SLVT
     - every check but one shift hold endpoint and the IR tool item passes or fails only on stale pending rows; a delay cell at u_partition3/scan_in[7] is the next round
   * - top-place-11
     - ibar_icf
     - placement and its repair on the RTL with the batch group's park queue (594ae72), new machine, 8 threads
     - -245.7 (302 endpoints, group 0's survivor buffer)
     - -7.4 ns
     -
     -
     -
     - 82,405 synthesized cells; band 8,742 um2, under the notch 2,040 um2
     - the larger batch groups overfill the band and whole survivor buffers spill under the notch; the floorplan's region budget must be redone before the top is routed again
   * - ir-maps-1
     - both
     - IR drop maps drawn by scripts/ir_map.py from the voltage files of top-route-18 after its ECO (sign-off, scripts/ir_func.py, scripts/ir_shift.py) and part-rebuild-2 (sign-off)
     -
     -
     -
     -
     -
     - top VDD 2.42% (sign-off), 1.37% (ir_func.py, top alone); partition 0.33%
     - the worst points lie at the band's south edge on the banks (sign-off) and in the halo under u_partition2 (ir_func.py)
   * - top-route-18
     - ibar_icf
     - top-route-17's global route routed in detail with the stock passes (10 threads, 1 h 32 min), fill, final report, GDS; routed ECO with the hold trim (first two attempts stopped in its global route, GRT-0703 and GRT-0116); sign-off before the ECO without DRC, LVS and the function checks
     - -87.1 at global route (flow constraint), -124.9 routed (OpenSTA, SS alone); sign-off -147.5 before the ECO, -275.5 after it
     - sign-off -18.0 ns before the ECO, -26.3 ns after it
     - sign-off func -55.5 SS / -49.7 FF before the ECO, -9.9 SS / met after it; shift -159.7 SS after it
     - none at global route
     - 1 router violation after the stock passes (M6 short at u_partition3's west edge); 4 markers at the partitions' edges after the ECO's ten passes; LVS clean after the ECO
     - 52 surplus hold cells taken out and 598 added by the ECO; hand-off manifest passes (38 files)
     - first closed detailed route of this RTL; the ECO fixes functional hold but costs setup; it routes globally once through the flow's wrapper; crossings mended; the tree's shared latency, the clock gates' drive and the shift clock pins' slew are the next causes
   * - part-views-fix-1
     - icf_partition
     - timing views written again without the constraints' driving cells; whole sign-off again
     - +10.4 (sign-off)
     - 0
     - +3.2 at FF (sign-off)
     - none
     - as part-rebuild-2
     - slow view's clock tree path 289.4 -> 236.3 ps; outputs 54.6 ps earlier
     - SIGNOFF PASS, 28 checks; the top's earlier timing read the partitions' outputs 54.6 ps late
   * - top-route-17
     - ibar_icf
     - rebuilt from synthesis on a new machine: placed (first against the early abstract at 7 threads, then the final one at 10), tree, shift hold sessions, global route with repair (no overflow allowed); the first tree found the scan input bound fault
     - -41.4 after placement repair, -118.0 after the tree, -32.1 after the setup repair at global route, -101.2 after its hold repair (OpenSTA, SS alone)
     - -8,311 after the tree; -2,470 after the setup repair at global route; -5,554 after its hold repair
     - +4.9 after the tree; -0.5 after repair at global route (flow)
     - none
     - not routed
     - 3,273 hold buffers after the tree, 829 at global route
     - legalisation retried with cells out of obstructions; no chain starts on an APB flop; hold repair with both corners loaded costs setup on the candidate inputs
   * - part-rebuild-2
     - icf_partition
     - rebuilt from an empty build folder on a new machine: synthesis to route, ECO, final views, whole sign-off (twice: bench figures renewed after the first)
     - +10.4 (sign-off)
     - 0
     - +3.2 at FF (sign-off)
     - none
     - 0 router violations after 8 passes; DRC and LVS pass
     - 28.48 mW; IR 0.35%
     - SIGNOFF PASS, 28 checks; the route repeats part-rebuild-1 pass for pass; the IR tool item is unchanged
   * - top-route-16
     - ibar_icf
     - top-route-14's placement: tree with the committed flow (10 threads), shift hold session; global route cut off when the machine was replaced
     - -49.6 after the tree (flow)
     - -2,200 after the tree (flow)
     - +4.1 after the tree (flow)
     - not reached
     - not routed
     - 1,725 clock balance cells
     - the shift hold session loads one corner at a time; partition scan inputs meet hold in shift on the tree at FF and SS
   * - top-early-stitched-1
     - ibar_icf
     - sign-off's early run on top-route-15's stitched tree with the scan inputs bounded to apb_clk
     -
     -
     -
     -
     -
     -
     - constrained 26 of 26 (the chain that starts on an APB synchronizer keeps a bound); sdc and exceptions pass
   * - ir-retry-2
     - icf_partition
     - sign-off power and IR only, on part-rebuild-1's routed partition, the IR tool item a third time
     -
     -
     -
     -
     -
     - 28.48 mW, as in ir-retry-1
     - unchanged: the top's IR item stays a tool item
   * - ir-retry-1
     - icf_partition
     - sign-off power and IR only, on part-rebuild-1's routed partition, to try the IR tool item again
     -
     -
     -
     -
     -
     - 28.48 mW, 18.36 of it in the SRAMs
     - sign-off still adds the listed SRAM power to Liberty's; the top's IR item stays a tool item
   * - top-signoff-4
     - ibar_icf
     - sign-off without DRC, LVS and the function checks, on top-route-12 (clocks, sdc, constrained, exceptions stopped unfinished)
     - func -184 SS; shift -70 SS; capture -458 SS
     - func -18.6 ns SS
     - func met SS, -15 TT, -45 FF; shift -247 SS
     -
     - 11 shorts in the routing check
     - slew 540 pins over; IR VDD 2.41%, VSS 1.76%
     - against top-signoff-3: setup -357 to -184 ps, shift setup -1,695 to -70 ps, IR 7.16% to 2.41%
   * - top-route-15
     - ibar_icf
     - top-route-14's placement: tree with the corrected clock balance (gates locked, register-side chains, partition delay on the functional clock), shift hold session (set aside), global route with repair
     - -49.6 after the tree, -39.0 after repair at global route (flow, registered survivor heads)
     - -2,212 after the tree, -1,213 at global route (flow)
     - +4.1 after the tree (flow)
     - none (14 of 20 extra passes)
     - not routed
     - 1,725 clock balance cells
     - the balance reaches every unit; port registers within 18.3 ps; partition scan inputs in shift 138 to 150 ps better
   * - top-route-14
     - ibar_icf
     - rebuilt from synthesis (registered survivor heads): placed, tree, shift hold session, global route (20 passes, no overflow allowed), detailed route with the stock passes
     - +0.018 after placement repair, -184.6 after the tree, -127.4 after repair at global route (flow)
     - -17,308 (flow, after repair at global route)
     - +5.3 after repair at global route (flow)
     - none (1,023 gcells at pass 5, 416 at pass 10)
     - 507 router violations after pass 6, not finished
     - 76,163 instances at the floorplan
     - the router's halving of M7 over the partitions caused the overflow; the tree builder's clones and a double delay in the balance found
   * - top-route-13
     - ibar_icf
     - top-route-12's placement: tree with the core clock balanced (final partition views), global route (10 passes, one reroute round), detailed route with the stock passes
     - -43.6 after the tree, -53.0 after repair at global route (flow, group 3's slot compare)
     - -2,001 after the tree, -3,052 after repair at global route (flow)
     - +3.5 after the tree, +7.3 after repair at global route (flow)
     - 151 gcells (164 tracks: M7 81, M6 66, M4 12) on 26 nets
     - detailed route: see the record
     - 1,461 clock balance cells
     - the clock balance takes the skew out of the setup misses; overflow stays on the upper broadcast copy's nets to u_partition0
   * - top-route-12
     - ibar_icf
     - survivor return register: placed, tree (final partition views), global route (10 passes), detailed route bounded at ten passes
     - -0.5 after placement repair, -248.6 after the tree, -118.3 after repair at global route (flow, path-delay group)
     - -6,188 (flow, after repair at global route)
     - +8.0 after repair at global route (flow)
     - 61 gcells (70 tracks: M6 38, M5 11, M4 10)
     - 66 router violations after ten passes (top-route-9: 401)
     - 2,459 hold buffers after the tree, 577 at global route
     - the return stage keeps each survivor buffer whole; overflow left on u_partition1's east edge
   * - top-place-10
     - ibar_icf
     - placement trial: survivor buffers of groups 0 and 1 mapped onto their batch groups
     - -407.6 at the repair's start, against -274.7 unmapped (flow)
     -
     -
     -
     -
     - 5,093 cells and 447 followers moved
     - left out: the long wire moved into group 1's batch group
   * - top-route-11
     - ibar_icf
     - placed, tree (early partition views), global route (10 passes); no detailed route
     - -40.7 after placement repair, -228.1 after the tree, -176.0 after repair at global route (flow)
     - -110,083 (flow, after repair at global route)
     - -71.9 at global route before its hold repair (flow)
     - 292 gcells (M6 182, M4 109, M2 69 tracks)
     - not routed
     - 2,165 hold buffers after the tree
     - the fence rule for the broadcast inverters took overflow from 16,158 to 292 gcells; group 0's split survivor buffer sets setup
   * - part-rebuild-1
     - icf_partition
     - rebuilt from synthesis to ECO and views, whole sign-off
     - +10.4 (sign-off, SS)
     -
     - +3.2 (sign-off)
     - 0
     - 0
     - as part-eco-3
     - SIGNOFF PASS, 28 checks; route repeats part-route-5 pass for pass
   * - top-route-10
     - ibar_icf
     - rebuilt: placed, tree (early partition views), global route (10 passes); no detailed route
     - -46.6 after placement repair, -103.3 after the tree (flow)
     - -5,769 (flow, after the tree)
     - +6.0 (flow, after the tree)
     - 16,158 gcells, 11,553 over u_partition2
     - not routed
     - 2,179 hold buffers
     - the upper broadcast copy's output inverters stayed in the band behind placement buffers; the fence now takes them along
   * - top-place-9
     - ibar_icf
     - placement trial: group 0's survivor buffer moved under the notch
     - -345.6 after 1,300 repair passes (stopped), against -46.6
     -
     -
     -
     -
     - 2,231 cells moved
     - left out: the long wire moves to the buffer's credit side
   * - netsim-5
     - ibar_icf
     - own scripts on top-route-8's final netlists
     - -371.6 (flat, func slow)
     -
     - -181.3 (flat, func fast)
     -
     -
     -
     - scan, BIST on three seeds, four-state, shift IR (1.62%) and targets pass; flat timing fails
   * - top-signoff-3
     - ibar_icf
     - sign-off without DRC, LVS and the function checks, on top-route-8
     - func -357 SS, -61 TT; shift -1,695 SS
     - func -81.2 ns SS
     - func -91 SS, -167 FF; shift -313 SS
     -
     - not run
     - slew 225 pins over; IR VDD 7.16%, VSS 4.63%
     - against top-signoff-2: setup -1,400 to -357 ps, slew 842 to 225 pins, IR 8.91% to 7.16%

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Decided
   * - bench, AGE_LIMIT reset 256
     - a039217
     - 12 of 12 runs pass; 7,833 candidates per 1,000 cycles; hit latency 10
     - batches of the workload closed by age (mean 29.6 entries), so the reset value became 1024
   * - bench
     - 80a423a
     - 12 of 12 runs pass; 7,990 candidates per 1,000 cycles; mean batch 32.0; hit latency 10
     - the remaining miss is the slot wait of design review W2
   * - mutants, first draw
     - 80a423a
     - 23 of 30 and 15 of 20 (control)
     - survivors 14, 15, 16 and 20 got better tests
   * - mutants
     - 826e673
     - 27 of 30 and 16 of 20 (control)
     - passes; survivors 5, 13 and 25 remain (25 only shows in test mode)
   * - coverage
     - 826e673
     - 99.2% of lines, 98.3% of branches
     - passes; test mode, the shift clock counter and two BIST sequencer branches are not reached
   * - bench at ``LANES`` = 3 (make lanes3)
     - 826e673
     - random and workload pass; 8,000 candidates per 1,000 cycles
     - review R9 is covered at the top level
   * - bench with the W2 fix
     - 6afbe9c
     - 12 of 12 runs pass; 8,000 candidates per 1,000 cycles; hit latency 10
     - W2 is fixed on the bench's seed; 9 of 160 seeds still fall short (lowest 7,956)
   * - mutants with the test-mode and replay runs
     - c57692a (CI)
     - 29 of 30 and 18 of 20 (control)
     - survivors 13, 90 (argued equivalent) and 101 remain
   * - four-state simulation on the placed netlists
     - 59faed7
     - fails with both resets at their own minimums; passes with rst_n held to the fourth apb_clk edge
     - the power-up reset rule was added to the specification and the bench
   * - own scripts on the routed partition in the placed top (netsim-1)
     - 2a38f78
     - scan shift and four-state pass; BIST reads X after start; partition shift IR 1.10 mV
     - the BIST netlist failure is open
   * - mutants and coverage at the freeze
     - e9e85cb
     - 29 of 30 and 18 of 20 (control); coverage passes
     - survivors 13, 90 and 101 change logic only in unreached states; bench assertions on those states never fired
   * - BIST simulation on the synthesized netlists
     - 12ba0d1
     - passes with flops started from seeded random states (seeds 1, 7, 100, 12345); fails on a wrong fail mask
     - the X came from a synthesized reset that loops through its own flop (u_bist_seq row[5])
   * - protocol models (make model)
     - aea412a
     - link 177,040 states, pipeline 97,205 and 196,805 states, no error
     - nine deliberately bad rules are each caught; the decisions are in the specification
   * - bench power-up reset (gatesim)
     - 60cdc5d
     - 24 of 24 gate-level tests pass; 7,996 candidates per 1,000 cycles at seed 1
     - the bench held rst_n for 8 cycles only, and with random initial states the core took an unknown APB command and ran a BIST
   * - bench, coverage and mutants with the survivor return register
     - 71d5768
     - 17 of 17 items pass; hit latency 11; 8,000 candidates per 1,000 cycles; coverage 99.5% of lines, 99.4% of branches; mutants 29 of 30 and 18 of 20 (control)
     - passes; new tests survivor_rate, survivor_flush and survivor_bist
   * - workload-sweep-2
     - 45d28ee
     - 8,000 on each of seeds 1 to 100
     - the survivor credit loop's two spare credits hold the rate
   * - bench, coverage and mutants with the registered survivor heads
     - ccaee06
     - 17 of 17 items pass; hit latency 11; 8,000 candidates per 1,000 cycles; coverage 99.5% of lines, 99.4% of branches; mutants 29 of 30 and 18 of 20 (control); lanes3 and four-state pass
     - passes; with the same-cycle forwarding taken out the bench fails 11 of 17 runs
   * - workload-sweep-3
     - ccaee06
     - 8,000 on each of seeds 1 to 50
     - the registered heads keep the rate
   * - four-state simulation with a full survivor buffer
     - 373a458
     - group 0's buffer fills to 16 and drains with no control output unknown; fails when asked for 17
     - review item H2 holds
   * - four-state simulation with the take-count check (review H7)
     - 777964e
     - passes; the four groups took one survivor in 34 cycles and two in 11; fails with +take_check_reversed
     - H7 closed in the four-state simulation
   * - workload-sweep-4
     - 594ae72
     - all 16 instances of each group surviving: workload 8,000 in the worst window on seeds 1 to 50, rate_stream_a 8,000 on seeds 1 to 51, rate_stream_b 7,880 to 8,000 (8,000 on 4 of 51 seeds); before c9f2e95 rate_stream_b read 7,168 to 7,208
     - the park queue and the early slot free mend the parked survivor's bounce and stream A; stream B stays a listed miss
   * - stream-b-1
     - 22d5901
     - rate_stream_b 7,952 to 8,000 on seeds 1 to 15 (8,000 on 9), against 7,880 to 8,000; placement repair of the top started at -465 ps on 1,565 endpoints
     - the readout's choice became a combinational input of every group's survivor stage, so the change was reverted (08e24c1)
   * - stream-b-2
     - b7c9e23 with runs/stream-b-2/readout_pick_ahead.patch
     - rate_stream_b 7,952 to 8,000 on seeds 1 to 51 (8,000 on 31), the same as 22d5901 on every seed; placement repair of the top from -63.6 ps (469 endpoints) to +1.1 ps
     - the early pick keeps the readout's ranking out of the groups' survivor stages; stream B stays short on 20 of 51 seeds, and the patch waits for a new layout
