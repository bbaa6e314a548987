# Ibar-ICF

Ibar-ICF is the instance cull and mask filter of a GPU ray-tracing core. Top-level
traversal hands it up to eight candidates a cycle, each a ray and an instance. The
block looks up each instance's record in a two-way flag cache, applies the instance
mask, the hidden bit and the opacity overrides against the ray flags, and gathers
the surviving rays into batches of up to 32 rays of one instance, which leave for
transform fetch as two 256-bit beats. Misses are filled over a credit link from the
core's L1. It is built in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as four hardened
copies of the partition `icf_partition` and the top `ibar_icf`, with 24 SRAM macros.

![partition routed after its ECO: SRAMs orange with their keep-outs, cells blue](runs/part-route-5/layout.png)

The design is **not signed off**. The partition `icf_partition`, resized to 54%,
is routed to GDS and, after a scripted ECO of Vt swaps, its whole sign-off run
gives SIGNOFF PASS (run part-eco-3; rebuilt from an empty build folder with the
same result, run part-rebuild-1). The top `ibar_icf` now has a survivor return
register after each survivor channel register, so that each group's survivor
buffer is placed whole (specification, Latency). On it the top is placed (-0.5 ps
after placement repair), its clock tree built with the final partition views,
and it is globally routed with 61 overflowing gcells on the east edge of
u_partition1, setup at -118.3 ps and hold at +8.0 ps after repair on
global-route parasitics (run top-route-12; 292 gcells and -176.0 ps on
top-route-11). A detailed route of that layout, bounded at ten passes for
measurement, ends with 66 router violations (401 on top-route-9), 49 of them
on the nets that overflow at global route. On that
measuring route, sign-off without DRC, LVS and the function checks reads func
setup -184 ps at SS (-357 ps before), VDD drop 2.41% and VSS 1.76% (7.16% and
4.63% before), and 11 shorts, most on the nets that overflow (run top-signoff-4). The
top's routing, DRC and LVS are open. The RTL was frozen at e9e85cb and has changed
since for a failing goal, timing misses and a bench test (specification,
section RTL freeze). Every known miss is listed in `signoff/pending` and below.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the run table and a
record of each run. Sign-off figures are from `signoff run` on the routed
layout with extracted parasitics. Placement and clock-tree figures are the
flow's, so they are not sign-off figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| partition sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 27 checks; rebuilt from an empty build folder, SIGNOFF PASS, 28 checks (signoff 1.6d) | part-eco-3, 3069959; part-rebuild-1, 15c185b |
| partition setup, SS / TT / FF | no negative slack | func +10.4 / +180.9 / +229.5 ps, shift +1,320 / +1,405 / +1,452 ps | part-eco-3 |
| partition hold, SS / TT / FF | no negative slack | func +21.5 / +11.6 / +4.9 ps, capture and shift +21.5 / +11.6 / +3.2 ps | part-eco-3 |
| partition routing | no violation | 0 router violations, DRC 0 beyond the stock markers, LVS clean | part-eco-3 |
| partition IR drop, workload | 0.6% (its share of 2.4%) | 0.35% (2.42 mV), 28.48 mW | part-eco-3 |
| partition clock skew | as sign-off allows | 28 ps, port skew 13 ps, latency 291 ps | part-eco-3 |
| partition utilization | 54% within half a point | 54.07% routed | part-eco-3 |
| top sign-off, three modes | SIGNOFF PASS | not passed. Measuring route of top-route-12, sign-off without DRC, LVS and the function checks (clocks, sdc, constrained and exceptions stopped unfinished): lock, placement, size, structure, grid, macros, power, parasitics and corners pass; electrical, slack, IR and routing open | top-signoff-4 at 797c668; top-signoff-3 |
| top setup, SS / TT / FF | no negative slack | func -184 ps at SS, 541 endpoints, TNS -18.6 ns (worst a scan input into an APB synchronizer; the design's own worst classes in top-route-12's record); shift -70 ps at SS; capture -458 ps at SS on the reset path (func -357 ps on top-signoff-3) | top-signoff-4 |
| top hold, SS / TT / FF | no negative slack | func met / -15 / -45 ps, at u_partition0's outputs into its ch01 registers; shift -247 / -165 / -129 ps on scan_in into u_partition2; capture -83 ps at SS on apb_rst_n | top-signoff-4 |
| top routing | no overflow, no violation | global route: 61 overflowing gcells after ten passes, let through (292 on top-route-11, 16,158 on top-route-10); detailed route bounded at ten passes for measurement: 66 violations (401 on top-route-9) | top-route-12 at 45d28ee; top-route-9 |
| top clocks | port registers within 47 ps of their mean, clock slew 60 ps at TT | port skew 278 ps at SS, 161 of 882 port registers over, the latest in ch01 (1,049 ps against a mean of 771 ps); clock slew 303 ps on 596 pins; the flow read 46 ps after its balance with placement parasitics | top-signoff-3; top-route-8 |
| top slew | 320 ps | 540 pins over at SS (232 at TT), worst 0.82 ns at the upper broadcast copy's inputs in ch12 | top-signoff-4 |
| setup and hold uncertainty | 28 ps and 8 ps | in every SDC; early check passes at both levels | CI |
| port budgets | cand 376 ps, batch 470 ps, l1 423 ps, apb 4.5 ns, scan 1.6 of 4 ns | in the SDCs | part-eco-3 |
| top channels | 12 um at most | 11.88 um (ch01, ch12) and 11.81 um (east channel) | netsim-5 |
| SLVT share | 32% of cells at most | partition 17.4%, top 24.2% | netsim-5 |
| static IR drop, workload | 2.4% at the measured power, summed | sign-off on the new grid: VDD 2.41%, VSS 1.76% for the top, with each bank counted at its Liberty power plus 1.0 mW (tool item); the summed figure of scripts/ir_func.py was not run on this layout (7.50% on the earlier grid, netsim-5) | top-signoff-4; netsim-5 |
| static IR drop, shift at 1.25 times | 3% summed | VDD 1.62%, VSS 1.38% | netsim-5 |
| scan shift, BIST and four-state simulations, final netlists | pass | pass on the final netlists of top-route-8 (BIST on seeds 1, 2 and 3) | netsim-5 |
| flat timing, both levels | no negative slack | slow: setup func -372 ps, shift -1,727 ps, hold -138 ps (func), -252 ps (shift); fast: setup func +97 ps, hold -181 ps | netsim-5 |
| scan chains | 8 a level, lengths within 2% | partition 8 of 764 or 765 (0.13%), top 8 of 1,511 or 1,512 (0.07%) | part-eco-3, top-cts-2 |
| sustained throughput | 8,000 candidates per 1,000 cycles | 8,000 on each of seeds 1 to 100 with the survivor return register (8,000 on seeds 1 to 160 before it) | workload-sweep-2, 45d28ee; workload-sweep-1, 5cbe94d |
| hit latency, port to bank write | 13 cycles at most | 11 | bench at 45d28ee with its testbench update |
| size | 60,000 planned cells at the top, at most 1.5 times | top 62,124 without buffers and ties; partition 32,668 | size check at abbe293, part-eco-3 |
| mutants | 85% of 30, 70% of 20 control | top: 29 of 30 and 18 of 20 (survivors 11, 90 and 101, argued equivalent below); partition: 93.3% and 90% | mutant check at 45d28ee with its testbench update, part-eco-3 |
| coverage | 90% of lines and branches | top 99.5% and 99.4%; partition 99.3% and 98.7% at the last count | coverage check at 45d28ee with its testbench update; part-eco-3 |
| die outline | at most 114,933 um2 (bounding box) | 258.12 x 444.96 um = 114,853 um2, notch x > 129.06 um and y > 222.48 um | top-place-8 |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, the checks of every landing (about 35 minutes on this machine) |
| `make bench` | the testbench on the RTL through `signoff`, both levels |
| `make mutants` | the mutant check on the top |
| `make four-state` | the four-state simulation in Icarus (`tb/four_state/run.sh`) |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`; outside CI) |
| `make part-place`, `make top-place` | the flow through placement, partition then top |
| `make lanes3` | the bench on a copy of the RTL built with `LANES` = 3 |
| `make part-gpl`, `make part-check`, `make part-early`, `make top-early` | the CI's flow steps |
| `make part-final`, `make top-final` | each level through its clock tree, routing, fill and GDS |
| `make part-final-views`, `make top-final-views` | the hand-off timing views (slow, typical, fast Liberty, one corner a session) and abstract of each level |
| `make handoff` | the hand-off files of both levels under build/handoff (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode, scan chain order, timing reports) and their manifest, which fails on a missing or empty file |
| `make part-eco` | the scripted ECO on the routed partition, as the flow variant eco |
| `make top-eco` | the scripted ECO on the routed top, as the flow variant eco: the same Vt swaps, then HB hold cells placed among locked cells and routed incrementally (`flow/ibar_icf/eco_hold.tcl`); when detailed route stops on a pin without an access point (DRT-1231, run eco-test-1), the pins are read from the stage's log, their nets lose their wires and the route starts again; see the open items for its test |
| `make top-congestion-image` | the top after global route, with the router's overflowing gcells in red |
| `make signoff` | every level from a clean checkout to GDS and views, then `signoff run` on both levels and the project's own scripts (`scripts/signoff.sh`) |
| `make scan-shift-sim`, `make bist-netlist-sim`, `make four-state-netlist`, `make flat-timing`, `make ir-shift`, `make ir-func`, `make targets` | the project's own scripts on the final netlists and layouts, one at a time |
| `CHECK_ODB=LEVEL.odb openroad -exit -no_splash scripts/scan_enable_check.tcl` | the proof behind the scan timing exceptions: every scan flop's SE and every partition's scan_en pin follows scan_en through buffers and an even number of inverters (run by `scripts/signoff.sh` on both final databases; `scripts/scan_enable_check_selftest.sh LEVEL.odb` shows it failing on a copy with one SE tied low) |

Tools the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
Python 3, and `rumur` for `make model`. build/ holds every result and is never
committed; the flow writes under build/flow/, one folder a level, and reruns a
stage when its inputs change.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file; `icf_pkg.sv` holds the shared constants (`LANES` = 2) |
| `macros/` | behavioural models of the three kit macros, with their LEF's pins |
| `tb/` | the self-checking top-level testbench (twelve runs), the four-state simulation, and the scan and BIST benches for the netlists |
| `model/` | the reference model, the generator of the bench's cases, and the Murphi models |
| `tests/cases/` | generated test inputs (cull vectors, cache sequence) |
| `constraints/` | the SDC of each level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS configurations and the Tcl hooks: floorplan, macros, pins, power grid, scan, checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |

## Open items

The list that the sign-off command reads is `signoff/pending`; the main items are:

- Top routing and timing, run top-route-12. Group 0's survivor buffer, which
  the global placer had split between the band and the region under the notch
  (setup -176.0 ps on top-route-11), now stands whole in the band behind the
  survivor return register. Global route ends with 61 overflowing gcells, all
  but one on u_partition1's east edge, where the upper broadcast copy's outputs
  climb on M7 to u_partition0's pins and the router jogs them on horizontal
  layers that the partition blocks. With placement parasitics on that
  database, the worst setup classes are the core reset into u_partition3's
  rst_n (-164.5 ps), group 1's slot compare from its survivor buffer, which
  stays under the notch since the band has no room for it (-124.5 ps, and
  mapping it into the band made it -797.7 ps), group 3's open flags (-119.3 ps)
  and `batch_ready` into the readout's clock gates (-84.7 ps). Hold repair at
  global route may now use the HB delay cells and ends at +8.0 ps (-71.9 ps on
  top-route-11). The paragraphs below describe top-route-8.
- `make top-eco`, the top's routed ECO for the hold misses, does not yet work.
  Tested on the routed partition, it swaps Vt, adds 85 HB cells and routes
  their nets globally, but detailed route stops in its first pass on a pin
  without an access point (DRT-1231) on a net that it did not touch, also when
  the nets beside the new cells are routed again (run eco-test-1).
- Sign-off's IR check counts each bank at 6.85 mW, its Liberty power plus the
  specified 1.0 mW, which is listed as a tool item; `scripts/ir_func.py`
  solves the top with 1.0 mW a bank and stands in. Tried again with signoff
  1.6d: the partition's IR input still adds the listed SRAM power to the
  Liberty power (4.99 mW for each data SRAM, run part-rebuild-1). The resets are held by case
  analysis in shift (specification, Test).
- Top routing. With the channel registers under their pins, ch12's mouth is
  clear, but global route still ends with 403 overflowing gcells after ten
  passes. More passes made it worse, so it now stops there and lets them
  through, against the closure rule. Detailed route ran only three passes in
  this session, as a measuring route, and left 12,973 violations. Five sixths
  of them lie within 20 um of the west edge, where the 459 candidate pins enter
  and the input stage stands against the edge (run top-route-8). The next
  placement should cap the density there. Four guides left on the shadow layer
  M8 now move down before detailed route.
- Top timing on that measuring route (run top-signoff-3, without DRC and LVS):
  func setup -357 ps at SS, 1,486 endpoints. The worst are at the candidate
  inputs and at the survivor returns of groups 0 and 1, which the global placer
  puts under the notch. Moved into the band after global placement, they made
  placement 280 ps worse (run top-route-8, run b). Shift setup is -1,695 ps on
  the reset path into the partitions. Hold is -91 to -167 ps in func, at
  ``u_partition0``'s outputs into its ch01 registers, whose branch of the tree
  is about 60 ps late, and -313 ps in shift on scan paths into the APB status
  synchronizers.
- Top clocks: after the tree, a new step adds delay cells to the early port
  registers of clk (port_clock_balance.tcl), and with placement parasitics the
  flow read them within 46 ps. Sign-off on the routed layout reads 278 ps,
  with 161 of 882 port registers over 47 ps. The latest are the channel
  registers in ch01 (1,049 ps against a mean of 771 ps), whose branch of the
  tree is late, and the balance can only add delay. Clock slew reaches 303 ps
  against 60 ps on 596 clock pins, at the survivor returns under the notch
  (run top-signoff-3). Gated registers spread by 153 ps after the gate clusters
  were tightened (run top-cts-3).
- Top slew: 225 pins over at SS, at the upper broadcast copy's inputs 130 um
  from the input stage.
- Top IR: VDD 7.16% and VSS 4.63% against 1.8%, at the banks in the band's
  corners, with the second M8 and M9 straps (run top-signoff-3).
- Flat timing and the workload IR sum (7.50% against 2.4%) fail. DRC, LVS,
  the top's hand-off files and the release wait for a closed route. Scan shift, BIST on three seeds, the
  four-state simulation, the shift IR sum (1.62%) and the targets pass on the
  measuring route's netlists (run netsim-5).
- Design review D3, D5, D6, D7, D11, D12, D14, D15 and D16 of the readout,
  broadcast copy and floorplan review are open, each with the test or run that
  answers it (doc/design_review.rst).
- Mutants 12, 90 and 101 survive, and each changes logic only in a state that
  the design does not reach. Mutant 11 drops the reset of a lane's replay flag,
  which is read only with its valid bit, and the valid bit keeps its reset.
  Mutant 90 lets a batch slot's age count in the cycle of its allocation, but a
  slot is allocated only from the two held free slots, which are never open.
  Mutant 101 lets a hit write its spare replay place, and the issue stage
  admits a candidate only while two places are free, so that place is always
  free. Bench runs with the exact mutations applied everywhere, and with
  assertions on those three conditions, passed and never fired; no formal proof
  was run, so the three stand as argued equivalent.
- The BIST netlist simulation starts every flop from a seeded random state, on
  three seeds, because a synthesized reset of the BIST sequencer loops through
  its own flop and four-state simulation cannot clear it (specification,
  section BIST sequencer).
