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
![top routed after its fourth ECO round: the top's own wires (run top-eco-5)](runs/top-eco-5/routed.png)

The design is **not signed off**. The partition `icf_partition`, resized to
54%, is routed to GDS and, after a scripted ECO of Vt swaps, its whole sign-off
run gives SIGNOFF PASS (run part-eco-3). It was rebuilt from an empty build
folder three times with the same result, the last on a new machine (runs
part-rebuild-1 to part-rebuild-3), signed off again with its timing views
written without the port driver (run part-views-fix-1), and its whole sign-off
gives SIGNOFF PASS again in this build folder (28 checks, run top-eco-3).

The top `ibar_icf` is laid out from the present RTL (08e24c1; specification,
section RTL freeze). Global placement anchors the survivor return registers
over each group's banks, closes the region under the notch but for a strip and
the rows by the candidate pins, and placement repair ends at +0.4 ps (run
top-place-15). Its clock tree and global route end with no overflow, and
detailed route ends with no violation after 30 passes (run top-route-21). Four
scripted routed ECO rounds follow: the first (shift hold cells, trim, Vt swaps,
hold cells) mends the route's functional misses (run top-eco-3); the second
puts repeaters on the long APB read and scan nets and on nets over the slew
limit, moves the L1 fill port's late clock leaf onto an earlier clock net and
puts delay cells at scan and synchronizer inputs (run top-eco-4); the third
takes the few slew and hold misses left, and the fourth moves two clock
balance cells to SLVT for the input stage's late leaf (run top-eco-5). The
whole sign-off of that layout, with the function checks, gives SIGNOFF FAIL
with 25 checks passed, among them bench, equiv, crossings, LVS, DRC, sdc,
constrained, exceptions, mutants and gatesim. Setup is met in every mode at
every corner, functional hold at every corner, slew, capacitance, clock slew
and port skew everywhere. The one timing miss left is shift hold at SS,
-13.4 ps on one scan input of u_partition3 against its timing view's hold time
(flat timing of both netlists reads +15.8 ps there), listed in
`signoff/pending`. Clocks, electrical and record fail only on pending rows
that nothing fails under any more (rows of the earlier layouts), and slack on
such rows and that miss; those rows are taken out of the list in the same
commit, and no run has been made with the list as it now stands. IR is open
under its tool item. The scan shift, BIST and four-state simulations, flat
timing at both corners and the shift IR drop pass on this layout. The RTL was frozen at e9e85cb and has changed since for a failing
goal, timing misses and a bench test (specification, section RTL freeze).
Every known miss is listed in `signoff/pending` and below.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the run table and a
record of each run. Sign-off figures are from `signoff run` on the routed
layout with extracted parasitics. Placement and clock-tree figures are the
flow's, so they are not sign-off figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| partition sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 27 checks; rebuilt from an empty build folder, SIGNOFF PASS, 28 checks (signoff 1.6d), twice; again with the views written without the port driver, SIGNOFF PASS, 28 checks; rebuilt on a new machine with the bench of the present RTL, SIGNOFF PASS, 27 checks (power 29.14 mW from the new workload) | part-eco-3, 3069959; part-rebuild-1, 15c185b; part-rebuild-2, 6da1c45; part-views-fix-1, 017fec4; part-rebuild-3, 3458a69 |
| partition setup, SS / TT / FF | no negative slack | func +10.4 / +180.9 / +229.5 ps, shift +1,320 / +1,405 / +1,452 ps | part-eco-3 |
| partition hold, SS / TT / FF | no negative slack | func +21.5 / +11.6 / +4.9 ps, capture and shift +21.5 / +11.6 / +3.2 ps | part-eco-3 |
| partition routing | no violation | 0 router violations, DRC 0 beyond the stock markers, LVS clean | part-eco-3 |
| partition IR drop, workload | 0.6% (its share of 2.4%) | 0.34% (2.39 mV), 29.14 mW on the workload with all 16 instances surviving (0.35% at 28.48 mW before) | part-rebuild-3; part-eco-3 |
| partition clock skew | as sign-off allows | 28 ps, port skew 13 ps, latency 291 ps | part-eco-3 |
| partition utilization | 54% within half a point | 54.07% routed | part-eco-3 |
| top sign-off, three modes | SIGNOFF PASS | not signed off: the whole run on the routed top after its fourth ECO round, with the function checks, gives SIGNOFF FAIL with 25 checks passed; lock, placement, size, design, structure, bench, equiv, crossings, coverage, grid, macros, parasitics, corners, power, LVS, DRC, routing, rtl, mutants, gatesim, sdc, constrained, exceptions, levels and goals pass; slack fails on shift hold at SS (-13.4 ps, 1 endpoint, pending) and on stale pending rows, clocks, electrical and record on stale pending rows alone (taken out since; no run with the list as it now stands), and IR is open under its tool item. top-eco-4: 25 passed; top-eco-3: 24 | top-eco-5; top-eco-4; top-eco-3 |
| top setup, SS / TT / FF | no negative slack | met in every mode at every corner; shift output setup (the APB read from apb_paddr to apb_prdata) met after repeaters and SLVT on its wires (top-eco-3: -124.0 ps at SS on 18 of 391 port endpoints). Before the first ECO func -30.4 ps at SS (69 endpoints) | top-eco-5; top-eco-4; top-eco-3; top-route-21 |
| top hold, SS / TT / FF | no negative slack | func and capture met at every corner (top-eco-4: -4.1 ps at FF on 5 endpoints); shift met at TT and FF, -13.4 ps at SS on 1 of 15,090 endpoints, scan_in[31] into u_partition3/scan_in[7] against the hold time of the partition's view (flat timing +15.8 ps there); top-eco-3: shift -24.3 / -2.0 / -3.7 ps. Before the first ECO func -38.5 ps at FF (20 endpoints) | top-eco-5; top-eco-4; top-eco-3; top-route-21 |
| top routing | no overflow, no violation | global route: no overflow (1,147,502 um); detailed route: 0 violations after 30 passes; each ECO round 0 violations after 6 (eco, eco2) and 5 (eco3) passes; DRC and LVS pass | top-route-21; top-eco-3; top-eco-4; top-eco-5 |
| top clocks | port registers within 47 ps of their mean, clock slew 60 ps at TT | port skew of clk met at SS, TT and FF, clock slew met at TT; top-eco-4: port skew 54.2 ps at SS on the 14 input stage registers of clkbuf_leaf_22 (met at TT and FF), clock slew 38.5 ps at TT; top-eco-3: port skew 63.1 / 68.0 / 70.6 ps, clock slew 133 ps at TT on u_broadcast_upper/q[166] | top-eco-5; top-eco-4; top-eco-3 |
| top slew | 320 ps | met at SS, TT and FF in every mode; capacitance met. top-eco-4: 6 pins at SS and 1 at FF; top-eco-3: 55 at SS, worst 1.19 ns at two shift hold cells at the end of 475 um scan nets; before the first ECO 98 pins at SS | top-eco-5; top-eco-4; top-eco-3; top-route-21 |
| setup and hold uncertainty | 28 ps and 8 ps | in every SDC; early check passes at both levels | CI |
| port budgets | cand 376 ps, batch 470 ps, l1 423 ps, apb 4.5 ns, scan 1.6 of 4 ns | in the SDCs | part-eco-3 |
| top channels | 12 um at most | 11.88 um (ch01, ch12) and 11.81 um (east channel) | top-eco-5 (targets script) |
| SLVT share | 32% of cells at most | partition 17.4%, top 21.9% (19,558 of 89,426 cells) | top-eco-5 (targets script) |
| static IR drop, workload | 2.4% at the measured power, summed | scripts/ir_func.py on the routed top after its fourth ECO round, banks at 1.0 mW: VDD 1.72% (top 1.38%, partition 0.34%), VSS 1.57%, pass; sign-off's own top figure VDD 2.48% with each bank at its Liberty power plus 1.0 mW (tool item) | top-eco-5 |
| static IR drop, shift at 1.25 times | 3% summed | VDD 0.79% (top 4.42 mV, partition 1.14 mV), VSS 0.72%, on the routed top after its fourth ECO round | top-eco-5 |
| scan shift, BIST and four-state simulations, final netlists | pass | pass on the routed top's netlist after its fourth ECO round | top-eco-5 |
| flat timing, both levels | no negative slack | routed top after its fourth ECO round: slow setup func +0.1 ps, shift +11.5 ps, capture +0.1 ps, hold func +15.0 ps, shift +15.8 ps; fast setup +199.8 ps and more, hold func +2.9 ps, shift +4.9 ps, capture +2.3 ps; pass at both corners (top-eco-3: shift setup -124.0 ps, shift hold -24.3 ps) | top-eco-5 |
| scan chains | 8 a level, lengths within 2% | partition 8 of 764 or 765 (0.13%), top 8 of 1,656 or 1,657 (0.06%) | part-eco-3; top-eco-5 (targets script) |
| sustained throughput | 8,000 candidates per 1,000 cycles | with all 16 instances of every group surviving at seven in eight: bench run workload 8,000 in the worst of six windows on each of seeds 1 to 50, bench test rate_stream_a 8,000 on seeds 1 to 51; bench test rate_stream_b, whose pairs of instances fill their batches together, 7,880 to 8,000 (8,000 on 4 of 51 seeds), a listed miss | workload-sweep-4, 594ae72 |
| hit latency, port to bank write | 13 cycles at most | 11 (readout latency R_OUT 4) | bench at 91089db |
| size | 60,000 planned cells at the top, at most 1.5 times | top 62,124 without buffers and ties; partition 32,668 | size check at abbe293, part-eco-3 |
| mutants | 85% of 30, 70% of 20 control | top: 29 of 30 and 19 of 20 (survivors 11 and 90, argued equivalent below), and 27 of 30 and 17 of 20 on a second draw (`--seed 2`), whose six survivors lie in partition logic; partition: 93.3% and 90% | mutant check at 18120fe, part-eco-3 |
| coverage | 90% of lines and branches | top 99.53% and 99.4%; partition 99.3% and 98.7% at the last count | coverage check at 18120fe; part-eco-3 |
| die outline | at most 114,933 um2 (bounding box) | 258.12 x 444.96 um = 114,853 um2, notch x > 129.06 um and y > 222.48 um | top-place-8 |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, the checks of every landing (about 30 to 45 minutes on this machine; 30 minutes in a run at c5570ad) |
| `make bench` | the testbench on the RTL through `signoff`, both levels |
| `make mutants` | the mutant check on the top |
| `make four-state` | the four-state simulation in Icarus (`tb/four_state/run.sh`) |
| `make rtl-hierarchy` | the bench built with `RTL_HIERARCHY`, whose checks also watch RTL signals that a netlist does not keep (the APB command word against the core's handshake), runs `command_reset`, `reset_apb` and `reset_both` |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`; outside CI) |
| `make part-place`, `make top-place` | the flow through placement, partition then top |
| `make lanes3` | the bench on a copy of the RTL built with `LANES` = 3 |
| `make throughput` | bench test rate_stream_b (paired instances, all 16 of a group surviving) on seeds 1 to 15, outside CI because it is a listed miss; fails on any 1,000-cycle window below 8,000 |
| `make part-gpl`, `make part-check`, `make part-early`, `make top-early` | the CI's flow steps |
| `make part-final`, `make top-final` | each level through its clock tree, routing, fill and GDS; the top's stages also one at a time: `make top-cts` (tree and the shift hold sessions), `make top-grt` (global route and its repair) |
| `make part-final-views`, `make top-final-views` | the hand-off timing views (slow, typical, fast Liberty, one corner a session) and abstract of each level |
| `make handoff` | the hand-off files of both levels under build/handoff (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode, scan chain order, timing reports) and their manifest, which fails on a missing or empty file |
| `make part-eco` | the scripted ECO on the routed partition, as the flow variant eco |
| `make top-eco` | the scripted ECO on the routed top, as the flow variant eco: the hold surplus of the repairs' cells read one mode and corner a session (`flow/ibar_icf/hold_surplus.tcl`), hold in shift mode repaired at SS and FF on the routed parasitics by HB4 cells at the partitions' scan inputs and scan output ports (`flow/ibar_icf/eco_shift_hold.tcl`), surplus cells on paths short of setup taken out (`flow/ibar_icf/eco_trim.tcl`), the Vt swaps of `flow/eco.tcl`, HB hold cells placed among locked cells, the nets of the route's remaining violations, and one global route of every net before detailed route routes the nets that lost their wires (`flow/ibar_icf/eco_hold.tcl`); the later rounds start from its result |
| `make top-eco2`, `make top-eco3`, `make top-eco4` | further ECO rounds on the routed top, as the flow variants eco2 to eco4, each from the round before's final database and extraction: `flow/ibar_icf/eco_repair.tcl` in one session at SS in func, one at SS in shift and one at FF in shift (the late port registers' leaf onto an earlier clock net, a buffer for a slow clock pin far from its driver, repeaters on long nets over the slew limit or on paths under the setup margin, SLVT on those paths, delay cells at scan and synchronizer inputs under the hold margin; the steps that each round takes are in `flow/flow.mk`), then the Vt swaps and hold repair of `flow/eco.tcl` and the route of the nets that lost their wires; eco4 is Vt swaps alone (`flow/ibar_icf/eco_clock_vt.tcl`); the top's sign-off, views, hand-off and own scripts read eco4 |
| `make top-routed-image ROUTED_IMAGE=FILE.png` | the routed top's own wires from its final GDS (`flow/routed_picture.py`), the pictures of the run records |
| `make top-congestion-image` | the top after global route, with the router's overflowing gcells in red |
| `signoff run signoff/ibar_icf.toml -D layout=base --out build/signoff/ibar_icf_base` | the top's sign-off on its route before the ECO (flow variant base; `-D layout=eco` to `eco3` read the earlier rounds) instead of the last round's result |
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

- Top layout of the present RTL. The batch groups grew to 10,684 cells each
  with the park queue, and the band's units synthesize to 65% of its free area
  against the 55% that the floorplan was sized for (specification, Floorplan).
  The top is routed with no violation (run top-route-21) and taken through four
  ECO rounds (runs top-eco-3 to top-eco-5). The partition's route counts as
  older than its clock tree in the build folder of this machine (run
  part-rebuild-3), so the top's stages run with `make -o part-views -o
  part-final-views` until the partition is built again.
- Sustained rate with paired instances. Bench test rate_stream_b reads 7,880 to
  8,000 candidates in its worst window (8,000 on 4 of 51 seeds). The two
  instances of a pair fill their batches together, and the second readout of a
  group waits four cycles for the group's banks, while each survivor parked
  meanwhile takes a second place of the group's intake. A deeper park queue
  alone does not close it (run workload-sweep-4). Freeing the slot at the
  readout's start, with a survivor waiting in place for it, reads 7,952 to
  8,000 (run stream-b-1). Done as in 22d5901 it made the readout's choice a
  combinational input of every group's survivor stage and was reverted; with
  the readout's next group chosen a cycle ahead, placement repair ends at +1.1
  ps (run stream-b-2, a patch not yet applied, since it needs a new layout).
  Either way stream B stays short on 20 of 51 seeds. The test runs in `make
  throughput`, outside the signed-off bench, since a failing run there would
  also fail the coverage and mutant checks.
- Top shift hold at SS (run top-eco-5). scan_in[31] reaches u_partition3's
  scan_in[7] through one buffer and 62 fF of wire and misses the 130 ps hold
  time of the partition's timing view by 13.4 ps; flat timing of both
  netlists reads +15.8 ps there. The third round's shift session at SS, on the
  extraction of run top-eco-4 with the round's own nets estimated, read this
  pin above its 10 ps margin. One delay cell at the pin, in a fifth round, is
  the next work.
- The ECO rounds estimate the nets that an earlier session of the round
  changed (placement estimate, clock wires on M5). On the repeated long scan
  nets that estimate read hold some 20 ps better than the extraction after the
  route (-3.5 ps at SS against +15.8 ps in run top-eco-4), so a round can
  leave a small shift hold miss that only the next extraction shows.
- The second round's choice of late port registers counts the 334 registers
  that the tree's balance counts, not sign-off's 876, and its mean differs
  from sign-off's; it moved the L1 fill port's leaf but did not flag the input
  stage's leaf that sign-off then read 54.2 ps late at SS. The fourth round's
  two cells were chosen from sign-off's report of run top-eco-4 and named in
  `flow/flow.mk` (ICF_CLOCK_VT_CELLS).
- `make top-eco` and the later rounds. On the routed top the incremental
  global route stopped on loading the stored guides (GRT-0703), so each round
  routes every net globally once with the flow's passes and overflow let
  through, and detailed route routes the nets that lost their wires (run
  top-route-18). Its detailed route holds about 31 to 33 GB at twelve threads:
  beside a sign-off run of the top it was ended by the kernel for memory once
  (run top-eco-3); the third round ran beside one with its own processes made
  the first to go (run top-eco-5).
- Sign-off's IR check counts each bank at 6.85 mW, its Liberty power plus the
  specified 1.0 mW, which is listed as a tool item; `scripts/ir_func.py`
  solves the top with 1.0 mW a bank and stands in. Tried again with signoff
  1.6d: the partition's IR input still adds the listed SRAM power to the
  Liberty power (4.99 mW for each data SRAM, run part-rebuild-1), and again
  on the partition's routed layout with `--only power,ir`, where its SRAMs
  count 18.36 mW of its 28.48 mW (IR 0.35%, passing, run ir-retry-1); the
  same again with the same signoff 1.6d (28.48 mW, run ir-retry-2) and in
  the partition's whole sign-off on a new machine (28.48 mW, run part-rebuild-2),
  and again on the routed top (VDD 2.42% at bank 5, run top-route-18) and on
  the routed top after runs top-eco-3 and top-eco-5 (VDD 2.48% both times), unchanged;
  there the stand-in sums VDD to 1.72% with 1.0 mW a bank, under 2.4%.
- The hand-off files of both levels and their manifest (38 files, MANIFEST
  PASS) were built from the routed top after its fourth ECO round (run
  top-eco-5, at 4246002 with an uncommitted edit to the run table, which the
  manifest marks '-dirty') and the partition's ECO layout; the top's are not
  signed off. The IR maps are drawn (run
  ir-maps-1); release 1.0 waits for a signed-off top and a clean `make
  signoff`, which takes longer than one working session on this machine.
- Design review D3, D5, D6, D7, D11, D12, D14, D15 and D16 of the readout,
  broadcast copy and floorplan review are open, each with the test or run that
  answers it (doc/design_review.rst).
- Mutants 11 and 90 survive, and each changes logic only in a state that
  the design does not reach. Mutant 11 drops the reset of a lane's replay flag,
  which is read only with its valid bit, and the valid bit keeps its reset.
  Mutant 90 lets a batch slot's age count in the cycle of its allocation, but a
  slot is allocated only from the two held free slots, which are never open,
  and the slot freed on its first-row read is handed out the same way. Bench
  runs with the exact mutations applied everywhere, and with assertions on
  those conditions, passed and never fired (at ccaee06); no formal proof was
  run, so the two stand as argued equivalent. A second draw (`--seed 2`)
  leaves six survivors in partition logic: two that need a faulty memory (5,
  26), a data SRAM chip enable that only adds reads (21), and one in the fill
  unit (92) and two in the replay queue (93, 107), which have no better test
  yet.
- The BIST netlist simulation starts every flop from a seeded random state, on
  three seeds, because a synthesized reset of the BIST sequencer loops through
  its own flop and four-state simulation cannot clear it (specification,
  section BIST sequencer).
