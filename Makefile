# Ibar-ICF build and check targets; build/ holds every result
SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci bench mutants four-state rtl-hierarchy cases model-selftest model early signoff views clean

include flow/flow.mk
include flow/handoff.mk

# quick checks for every landing
ci:
	bash scripts/ci.sh

bench:
	$(SIGNOFF) run signoff/ibar_icf.toml --only lock,design,bench --out build/check/bench_top
	$(SIGNOFF) run signoff/icf_partition.toml --only lock,design,bench --out build/check/bench_part

mutants:
	$(SIGNOFF) run signoff/ibar_icf.toml --only lock,design,bench,mutants -j $(JOBS) --out build/check/mutants_top

four-state:
	bash tb/four_state/run.sh

rtl-hierarchy:
	bash tests/rtl_hierarchy/run.sh

cases:
	python3 -m model.gen_cases

model-selftest:
	python3 -m model.selftest

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# every level to GDS and its hand-off views, then sign-off of both levels and the
# project's own scripts on the final netlists (scripts/signoff.sh)
signoff: part-final-views top-final-views
	bash scripts/signoff.sh
	$(MAKE) -o part-final-views -o top-final-views handoff

# the project's own scripts, one at a time
.PHONY: scan-shift-sim bist-netlist-sim four-state-netlist flat-timing ir-shift ir-func targets
scan-shift-sim:
	bash scripts/scan_shift_sim.sh

bist-netlist-sim:
	bash scripts/bist_netlist_sim.sh

four-state-netlist:
	bash tb/four_state/run_netlist.sh

flat-timing:
	bash scripts/flat_timing.sh slow
	bash scripts/flat_timing.sh fast

ir-shift:
	IR_VCD=build/netsim/scan/shift_window.vcd IR_VCD_SCOPE_TOP=scan_shift_tb/dut \
	  IR_VCD_SCOPE_PART=scan_shift_tb/dut/u_partition0 python3 scripts/ir_shift.py

ir-func:
	python3 scripts/ir_func.py

targets:
	python3 scripts/targets.py

clean:
	rm -rf build/flow build/check build/signoff

# CI checks: the partition's constraints on its global placement, its floorplan
# and scan targets on its legal placement, and the top's netlist
PART_BASE := build/flow/icf_partition/results/asap7/icf_partition/base
TOP_BASE := build/flow/ibar_icf/results/asap7/ibar_icf/base

.PHONY: part-check part-early top-early
part-check: part-place
	$(ORFS_PART) vars
	export FLOW_HOME=$(FLOW_HOME) && . build/flow/icf_partition/objects/asap7/icf_partition/base/vars.sh && \
	  CHECK_ODB=$(abspath $(PART_BASE))/3_6_place_repair_timing.odb openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

part-early: part-gpl
	$(SIGNOFF) run signoff/icf_partition.toml --early $(PART_BASE)/3_3_place_gp.odb -j $(JOBS) --out build/check/early_partition

top-early: top-synth part-views
	$(SIGNOFF) run signoff/ibar_icf.toml --early $(TOP_BASE)/1_2_yosys.v -D views=build/flow/icf_partition/views/early -j $(JOBS) --out build/check/early_top

# the bench on a copy of the RTL with LANES = 3
.PHONY: lanes3
lanes3:
	bash tests/lanes3/run.sh

# bench test rate_stream_b on seeds 1 to 15, outside the signed-off bench
.PHONY: throughput
throughput:
	bash tests/throughput/run.sh
