# Ibar-ICF

Ibar-ICF is the instance cull and mask filter of a GPU ray-tracing core. Top-level
traversal hands it up to eight candidates a cycle, each a ray and an instance. The
block looks up each instance's record in a two-way flag cache, applies the instance
mask, the hidden bit and the opacity overrides against the ray flags, and gathers
the surviving rays into batches of up to 32 rays of one instance, which leave for
transform fetch as two 256-bit beats. Misses are filled over a credit link from the
core's L1. It is built in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as four hardened
copies of the partition `icf_partition` and the top `ibar_icf`, with 24 SRAM macros.

![top level placed on its L outline: partitions grey, banks orange, cells blue, the notch hatched](runs/top-place-2/layout.png)

The design is **not signed off**. Both levels are placed; the clock trees, routing,
GDS and the whole sign-off run are the next work. Every known miss is listed in
`signoff/pending` and below.

## Targets and results

Figures are from the runs named, on the commit given; `runs/README.rst` has the
run table and a record of each run. Placement figures are at the slow corner with
ideal clocks, before the clock tree and routing, so they are not sign-off figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, placed slack (trial) | 941.2 ps, WNS no worse than -47 ps | partition +36.7 ps, top -23.1 ps (TNS -93.7 ps) | part-place-3, top-place-2, 63cae33 |
| shift mode, placed | 4 ns phases | partition met; top -1,146 ps, `scan_en` unbuffered | top-place-2, 63cae33 |
| hold in shift at the fast corner, every phase offset | met | not run | |
| setup and hold uncertainty | 28 ps and 8 ps | in every SDC; early check passes at both levels | CI run on 1074011 |
| port budgets | cand 376 ps, batch 470 ps, l1 423 ps, apb 4.5 ns, scan 1.6 of 4 ns | in the SDCs; early check passes at both levels | CI run on 1074011 |
| partition utilization | 54% | 53.4% | part-place-3 |
| top channels | 12 um at most | 11.88 um | top-place-2 |
| SLVT share | 32% of cells at most | partition 18.1%, top 17.4%; 138 SLVT scan flops at the top break the LVT or RVT rule for flops | part-place-3, top-place-2 |
| static IR drop, workload at 1.25 times | 3% per rail | not run | |
| static IR drop, shift at 1.25 times | 3% per rail | not run | |
| scan chains | 8 a level, lengths within 2% | partition 8 of 764 or 765 (0.13%), top 8 of 1,398 or 1,399 (0.07%) | part-place-3, top-place-2 |
| sustained throughput | 8,000 candidates per 1,000 cycles | 7,990 (16 instances a group) | bench run workload, 826e673 |
| hit latency, port to bank write | 13 cycles at most | 10 | bench run latency, 826e673 |
| size | about 114,000 cells and 24 macros | 24 macros; 4 x 31,148 + 66,700 = 191,292 placed cells | part-place-3, top-place-2 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | mutant run, 826e673 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches; the rest is test mode and the shift clock | coverage run, 826e673 |
| sign-off, both levels, three modes | SIGNOFF PASS | not run whole; clock trees, routing and GDS not built | |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, the checks of every landing (about 25 minutes on this machine) |
| `make bench` | the testbench on the RTL through `signoff`, both levels |
| `make mutants` | the mutant check on the top |
| `make four-state` | the four-state simulation in Icarus (`tb/four_state/run.sh`) |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`; outside CI) |
| `make part-place`, `make top-place` | the flow through placement, partition then top |
| `make lanes3` | the bench on a copy of the RTL built with `LANES` = 3 |
| `make part-gpl`, `make part-check`, `make part-early`, `make top-early` | the CI's flow steps |
| `make signoff` | every level from a clean checkout, then `signoff run` on both (routing and GDS are not scripted yet, so it stops at the first missing stage) |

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
| `tb/` | the self-checking top-level testbench (twelve runs) and the four-state simulation |
| `model/` | the reference model, the generator of the bench's cases, and the Murphi models |
| `tests/cases/` | generated test inputs (cull vectors, cache sequence) |
| `constraints/` | the SDC of each level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS configurations and the Tcl hooks: floorplan, macros, pins, power grid, scan, checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |

## Open items

The list that the sign-off command reads is `signoff/pending`; the main items are:

- The sustained rate is 7,990 candidates per 1,000 cycles against 8,000 with 16
  instances in a group. A batch that fills leaves its instance without a slot until
  the readout frees one, and the group's wait reaches `cand_ready` (design review
  W2, with the candidate fixes).
- The top synthesizes to 64,455 cells against the 54,000 that the size check
  allows for its planned 36,000, and the block places at about 191,000 cells
  against the estimate of 114,000. The batch groups and the partitions' queues
  hold most of it (specification, Cell budget).
- The top misses placed setup by 23 ps in its batch-group loop, and shift by
  1,146 ps because `scan_en` is not buffered yet. 138 scan flops became SLVT.
- The clock trees, routing, GDS and hand-off views are not built, so no whole
  sign-off run has been made. The scan shift simulation, the BIST simulation on
  the netlist, flat timing and the IR analyses are not written yet.
- Mutant survivors that show only in test mode (the SRAM and bank bypasses) have
  no test, because no bench run raises `test_mode`.
