ICF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
PYTHON_EXE ?= python3

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin: flops map to DFFHQN, which the scan script swaps for SDFH.
# Flops stay LVT or RVT, so timing repair may not move them to SLVT either.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL

PART_WORK := $(ICF_ROOT)/build/flow/icf_partition
PART_RESULTS := $(PART_WORK)/results/asap7/icf_partition/base
TOP_WORK := $(ICF_ROOT)/build/flow/ibar_icf
TOP_RESULTS := $(TOP_WORK)/results/asap7/ibar_icf/base

# ORFS follows files, not settings: a stage whose configuration or hook is newer
# than its database is run again, with every stage after it
define restart
	@for input in $(3); do \
	  if [ -f $(1)/$(2).odb ] && [ $$input -nt $(1)/$(2).odb ]; then \
	    echo "$$input changed: rerunning from $(2)"; cd $(1) && rm -f $(4); break; \
	  fi; \
	done
endef
FLOORPLAN_ON = 2_*.odb 2_*.sdc 3_*.odb 3_*.sdc
PLACE_ON = 3_3_*.odb 3_4_*.odb 3_5_*.odb 3_6_*.odb 3_place.odb 3_place.sdc

PART_FLOORPLAN_INPUTS = $(ICF_ROOT)/flow/icf_partition/config.mk $(ICF_ROOT)/flow/icf_partition/pdn.tcl \
	$(ICF_ROOT)/flow/icf_partition/macros.tcl $(ICF_ROOT)/flow/icf_partition/pins.tcl $(ICF_ROOT)/flow/scan_replace.tcl
PART_PLACE_INPUTS = $(ICF_ROOT)/flow/post_global_place.tcl $(ICF_ROOT)/flow/scan_stitch.tcl \
	$(ICF_ROOT)/flow/connect_supplies.tcl $(ICF_ROOT)/flow/post_repair.tcl
CTS_INPUTS = $(ICF_ROOT)/flow/pre_cts.tcl $(ICF_ROOT)/flow/post_cts.tcl $(ICF_ROOT)/flow/report_clock_groups.tcl \
	$(ICF_ROOT)/flow/ibar_icf/apb_clock_delay.tcl $(ICF_ROOT)/flow/ibar_icf/port_clock_balance.tcl \
	$(ICF_ROOT)/flow/ibar_icf/clock_balance.tcl $(ICF_ROOT)/flow/mode_hold.tcl $(ICF_ROOT)/constraints/ibar_icf.shift.sdc
CTS_ON = 4_*.odb 4_*.sdc 5_*.odb 5_*.sdc 6_*
TOP_FLOORPLAN_INPUTS = $(ICF_ROOT)/flow/ibar_icf/config.mk $(ICF_ROOT)/flow/ibar_icf/pdn.tcl $(PART_VIEWS)/icf_partition.lef \
	$(ICF_ROOT)/flow/ibar_icf/macros.tcl $(ICF_ROOT)/flow/ibar_icf/channels.tcl $(ICF_ROOT)/flow/ibar_icf/outline.tcl $(ICF_ROOT)/flow/scan_replace.tcl
TOP_PLACE_INPUTS = $(PART_PLACE_INPUTS) $(ICF_ROOT)/flow/ibar_icf/fences.tcl $(ICF_ROOT)/flow/ibar_icf/evict_obstructed.tcl \
	$(ICF_ROOT)/flow/ibar_icf/pre_global_place.tcl

define orfs
env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ICF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) FLOW_VARIANT=base \
	ICF_ROOT=$(ICF_ROOT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
endef

ORFS_PART = $(call orfs,icf_partition,$(PART_WORK))
ORFS_TOP = $(call orfs,ibar_icf,$(TOP_WORK))

.PHONY: part-synth part-floorplan part-gpl part-place part-abstract top-synth top-place check-floorplan

# partition
part-synth:
	$(ORFS_PART) synth

part-floorplan: part-synth
	$(call restart,$(PART_RESULTS),2_1_floorplan,$(PART_FLOORPLAN_INPUTS),$(FLOORPLAN_ON))
	$(call restart,$(PART_RESULTS),3_3_place_gp,$(PART_PLACE_INPUTS),$(PLACE_ON))
	$(ORFS_PART) floorplan

# CI: through global placement, then each mode's constraints, the macros and the
# supplies are checked on the placed database
part-gpl: part-floorplan
	$(ORFS_PART) $(PART_RESULTS)/3_3_place_gp.odb
	$(ORFS_PART) vars
	for mode in func shift capture; do \
	  CHECK_VARS=$(PART_WORK)/objects/asap7/icf_partition/base/vars.tcl \
	  CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(ICF_ROOT)/constraints/icf_partition.$$mode.sdc \
	  CHECK_LAYOUT=$$([ $$mode = func ] && echo 1 || echo 0) \
	  ICF_ROOT=$(ICF_ROOT) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/check_gpl.tcl || exit 1; \
	done

part-place: part-floorplan
	$(ORFS_PART) place
	$(ORFS_PART) place_repair_timing

# The top is synthesized and placed against timing views of the partition with
# its clock tree: before the tree, the unbuffered clock net reads as a 2.2 ns
# clock path in the view.
part-abstract: part-place
	$(call restart,$(PART_RESULTS),4_1_cts,$(CTS_INPUTS) $(ICF_ROOT)/flow/icf_partition/flow.sdc,$(CTS_ON))
	$(ORFS_PART) cts

# clock tree, routing, fill and GDS
part-final: part-abstract
	$(ORFS_PART) finish

# ECO on the routed partition, as the flow variant eco (flow/eco.tcl): its final
# report and GDS come from the flow's own steps
PART_ECO := $(PART_WORK)/results/asap7/icf_partition/eco
PART_ECO_VARS := $(PART_WORK)/objects/asap7/icf_partition/eco/vars.sh

.PHONY: part-eco
part-eco: part-final
	mkdir -p $(PART_ECO) $(PART_WORK)/logs/asap7/icf_partition/eco $(PART_WORK)/reports/asap7/icf_partition/eco
	cp $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.sdc $(PART_RESULTS)/6_final.spef $(PART_RESULTS)/1_2_yosys.v $(PART_ECO)/
	$(ORFS_PART) FLOW_VARIANT=eco vars
	export FLOW_HOME=$(FLOW_HOME) && cd $(FLOW_HOME) && . $(PART_ECO_VARS) && \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/eco.tcl \
	    > $(PART_WORK)/logs/asap7/icf_partition/eco/6_0_eco.log 2>&1 || \
	  { tail -30 $(PART_WORK)/logs/asap7/icf_partition/eco/6_0_eco.log; exit 1; }
	$(ORFS_PART) FLOW_VARIANT=eco do-6_report do-gds

# ECO on the routed top, as the flow variant eco: surplus hold cells taken out
# (flow/ibar_icf/eco_trim.tcl), the Vt swaps of flow/eco.tcl, then hold delay
# cells placed among the locked cells and the changed nets routed incrementally
# (flow/ibar_icf/eco_hold.tcl)
TOP_ECO := $(TOP_WORK)/results/asap7/ibar_icf/eco
TOP_ECO_VARS := $(TOP_WORK)/objects/asap7/ibar_icf/eco/vars.sh

# Before the ECO, the hold surplus of the repairs' cells is read in each mode at
# each corner, one session each (flow/ibar_icf/hold_surplus.tcl): first the
# functional mode at SS for the cells on paths under ICF_ECO_TRIM_SETUP ps of
# setup, then the other five sessions for those cells, side by side. The ECO's
# trim (flow/ibar_icf/eco_trim.tcl) takes out those with surplus in all six.
# The ECO's detailed route takes the stock 64 passes: after its full global
# route it starts again from a first pass over the whole top (23,660 violations
# after it in run top-route-18), which ten passes do not close.
TOP_SURPLUS := $(TOP_WORK)/reports/asap7/ibar_icf/eco/hold_surplus
ICF_ECO_TRIM_SETUP ?= 10
# Hold in shift mode is then repaired on the routed parasitics, at SS and then
# at FF, one session each (flow/ibar_icf/eco_shift_hold.tcl), since the
# functional constraint that the ECO itself reads has no shift clocks. The
# margin covers the nets that the sessions leave unrouted and unannotated.
ICF_ECO_SHIFT_HOLD_MARGIN ?= 15
SURPLUS_CORES := $(shell expr $(FLOW_CORES) / 5 + 1)
# mode, corner, cell selection
define hold_surplus
mkdir -p $(TOP_SURPLUS) && CHECK_VARS=$(TOP_WORK)/objects/asap7/ibar_icf/eco/vars.tcl ICF_ROOT=$(ICF_ROOT) \
  CHECK_ODB=$(TOP_ECO)/6_final.odb CHECK_SPEF=$(TOP_ECO)/6_final.spef \
  CHECK_SDC=$(ICF_ROOT)/constraints/ibar_icf.$(1).sdc CHECK_CORNER=$(2) $(3) \
  CHECK_OUT=$(TOP_SURPLUS)/$(1).$(2).txt \
  openroad -exit -no_splash -threads $(SURPLUS_CORES) $(ICF_ROOT)/flow/ibar_icf/hold_surplus.tcl \
    > $(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_hold_surplus_$(1)_$(2).log 2>&1 || \
  { tail -20 $(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_hold_surplus_$(1)_$(2).log; exit 1; }
endef

.PHONY: top-eco
top-eco: top-final
	mkdir -p $(TOP_ECO) $(TOP_WORK)/logs/asap7/ibar_icf/eco $(TOP_WORK)/reports/asap7/ibar_icf/eco
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO)/
	$(ORFS_TOP) FLOW_VARIANT=eco vars
	$(call hold_surplus,func,slow,CHECK_SETUP_BELOW=$(ICF_ECO_TRIM_SETUP))
	for entry in func:fast shift:slow shift:fast capture:slow capture:fast; do \
	  ( $(call hold_surplus,$${entry%%:*},$${entry##*:},CHECK_CANDIDATES=$(TOP_SURPLUS)/func.slow.txt) ) & \
	done; \
	status=0; for job in 1 2 3 4 5; do wait -n || status=1; done; exit $$status
	cp $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_0_shift_hold.odb
	for corner in slow fast; do \
	  ICF_SHIFT_HOLD_ODB=$(TOP_ECO)/6_0_shift_hold.odb ICF_SHIFT_HOLD_SDC=$(ICF_ROOT)/constraints/ibar_icf.shift.sdc \
	  ICF_SHIFT_HOLD_VARS=$(TOP_WORK)/objects/asap7/ibar_icf/eco/vars.tcl ICF_SHIFT_HOLD_CORNER=$$corner \
	  ICF_SHIFT_HOLD_SPEF=$(TOP_ECO)/6_final.spef ICF_SHIFT_HOLD_MARGIN=$(ICF_ECO_SHIFT_HOLD_MARGIN) \
	  ICF_SHIFT_HOLD_CELL=HB4xp67_ASAP7_75t_R \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/ibar_icf/eco_shift_hold.tcl \
	    > $(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_shift_hold_$$corner.log 2>&1 || \
	  { tail -20 $(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_shift_hold_$$corner.log; exit 1; }; \
	done
	export FLOW_HOME=$(FLOW_HOME) && cd $(FLOW_HOME) && . $(TOP_ECO_VARS) && \
	  ICF_ECO_INPUT=6_0_shift_hold.odb ICF_ECO_PRE_TCL=$(ICF_ROOT)/flow/ibar_icf/eco_trim.tcl ICF_ECO_SURPLUS_DIR=$(TOP_SURPLUS) \
	  ICF_ECO_TRIM_SETUP=$(ICF_ECO_TRIM_SETUP) ICF_ECO_FULL_GRT=1 ICF_ECO_DRT_ITERATIONS=64 ICF_ECO_DRC_REPORT=$(TOP_WORK)/reports/asap7/ibar_icf/base/5_route_drc.rpt \
	  ICF_ECO_ROUTE_TCL=$(ICF_ROOT)/flow/ibar_icf/eco_hold.tcl ICF_ECO_LOG=$(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_eco.log \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/eco.tcl \
	    > $(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_eco.log 2>&1 || \
	  { tail -30 $(TOP_WORK)/logs/asap7/ibar_icf/eco/6_0_eco.log; exit 1; }
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds

# Further ECO rounds on the routed top (flow/ibar_icf/eco_repair.tcl, one
# session each, on the round before's final database and extraction): a session
# at SS in the functional mode, one at SS in shift mode and one at FF in shift
# mode, each with the steps that the round names; then the Vt swaps and hold
# repair of flow/eco.tcl in the functional mode, and the route of every net that
# lost its wires. Round eco2, after eco: at SS in func, the late port registers'
# leaf moved onto an earlier clock net, a buffer on clock pins over the slew
# limit far from their driver, and repeaters on nets over the slew limit; at SS
# in shift mode, repeaters and SLVT on the paths under the setup margin (the APB
# read) and delay cells at scan inputs and synchronizer inputs under the hold
# margin; at FF in shift mode, the same delay cells. Round eco3, after eco2:
# repeaters on nets over the slew limit at SS and at FF, and the delay cells of
# shift mode, with the margins of ICF_REPAIR_HOLD_MARGIN3 and _FAST3, since
# every net but those of the round is read from the extraction there. Round
# eco4 follows below.
ICF_REPAIR_SETUP_MARGIN ?= 30
# Hold margins at SS and FF: at FF the margin of SS put delay cells at 441 scan
# inputs whose sign-off hold was met by a few ps, in a trial of the sessions.
ICF_REPAIR_HOLD_MARGIN ?= 15
ICF_REPAIR_HOLD_MARGIN_FAST ?= 5
ICF_REPAIR_HOLD_MARGIN3 ?= 10
ICF_REPAIR_HOLD_MARGIN_FAST3 ?= 5
# variant, corner, constraint, steps, hold margin
define eco_repair
ICF_ROOT=$(ICF_ROOT) ICF_REPAIR_VARS=$(TOP_WORK)/objects/asap7/ibar_icf/$(1)/vars.tcl \
  ICF_REPAIR_ODB=$(TOP_WORK)/results/asap7/ibar_icf/$(1)/6_0_repair.odb \
  ICF_REPAIR_SPEF=$(TOP_WORK)/results/asap7/ibar_icf/$(1)/6_final.spef ICF_REPAIR_CORNER=$(2) \
  ICF_REPAIR_SDC=$(ICF_ROOT)/constraints/ibar_icf.$(3).sdc \
  ICF_REPAIR_STEPS="$(4)" ICF_REPAIR_SETUP_MARGIN=$(ICF_REPAIR_SETUP_MARGIN) ICF_REPAIR_HOLD_MARGIN=$(5) \
  ICF_REPAIR_SEGMENT=80 ICF_REPAIR_NEAR=25 ICF_REPAIR_BUFFER=BUFx6f_ASAP7_75t_SL ICF_REPAIR_HOLD_CELL=HB4xp67_ASAP7_75t_R \
  ICF_REPAIR_PORT_LATE=25 ICF_REPAIR_CLOCK_SLEW=80 ICF_REPAIR_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L \
  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/ibar_icf/eco_repair.tcl \
    > $(TOP_WORK)/logs/asap7/ibar_icf/$(1)/6_0_repair_$(3)_$(2).log 2>&1 || \
  { tail -20 $(TOP_WORK)/logs/asap7/ibar_icf/$(1)/6_0_repair_$(3)_$(2).log; exit 1; }
endef

# from variant, to variant, func SS steps, shift SS steps, shift FF steps,
# shift SS hold margin, shift FF hold margin
define top_eco_round
	mkdir -p $(TOP_WORK)/results/asap7/ibar_icf/$(2) $(TOP_WORK)/logs/asap7/ibar_icf/$(2) $(TOP_WORK)/reports/asap7/ibar_icf/$(2)
	cd $(TOP_WORK)/results/asap7/ibar_icf && cp $(1)/6_final.odb $(1)/6_final.sdc $(1)/6_final.spef $(1)/1_2_yosys.v $(2)/ && \
	  cp $(2)/6_final.odb $(2)/6_0_repair.odb
	$(ORFS_TOP) FLOW_VARIANT=$(2) vars
	$(call eco_repair,$(2),slow,func,$(3),$(6))
	$(call eco_repair,$(2),slow,shift,$(4),$(6))
	$(call eco_repair,$(2),fast,shift,$(5),$(7))
	export FLOW_HOME=$(FLOW_HOME) && cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/ibar_icf/$(2)/vars.sh && \
	  ICF_ECO_INPUT=6_0_repair.odb ICF_ECO_ESTIMATE_UNROUTED=1 ICF_ECO_FULL_GRT=1 ICF_ECO_DRT_ITERATIONS=64 \
	  ICF_ECO_DRC_REPORT=$(TOP_WORK)/reports/asap7/ibar_icf/$(1)/6_0_eco_drc.rpt \
	  ICF_ECO_ROUTE_TCL=$(ICF_ROOT)/flow/ibar_icf/eco_hold.tcl ICF_ECO_LOG=$(TOP_WORK)/logs/asap7/ibar_icf/$(2)/6_0_eco.log \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/eco.tcl \
	    > $(TOP_WORK)/logs/asap7/ibar_icf/$(2)/6_0_eco.log 2>&1 || \
	  { tail -30 $(TOP_WORK)/logs/asap7/ibar_icf/$(2)/6_0_eco.log; exit 1; }
	$(ORFS_TOP) FLOW_VARIANT=$(2) do-6_report do-gds
endef

TOP_ECO2 := $(TOP_WORK)/results/asap7/ibar_icf/eco2
TOP_ECO3 := $(TOP_WORK)/results/asap7/ibar_icf/eco3
TOP_ECO4 := $(TOP_WORK)/results/asap7/ibar_icf/eco4
# the top's final layout, which the views, the hand-off and sign-off read
TOP_FINAL := $(TOP_ECO4)

.PHONY: top-eco2 top-eco3 top-eco4
top-eco2: top-eco
	$(call top_eco_round,eco,eco2,clocks slew,wires setup hold,hold,$(ICF_REPAIR_HOLD_MARGIN),$(ICF_REPAIR_HOLD_MARGIN_FAST))

top-eco3: top-eco2
	$(call top_eco_round,eco2,eco3,slew,hold,slew hold,$(ICF_REPAIR_HOLD_MARGIN3),$(ICF_REPAIR_HOLD_MARGIN_FAST3))

# Round eco4, after eco3: Vt swaps alone (flow/eco.tcl with
# flow/ibar_icf/eco_clock_vt.tcl ahead of its own swaps), which leave the
# placement and routing as they are: the two clock balance delay cells in front
# of the input stage's late leaf to SLVT.
ICF_CLOCK_VT_CELLS ?= clock_balance_825 clock_balance_1018
top-eco4: top-eco3
	mkdir -p $(TOP_ECO4) $(TOP_WORK)/logs/asap7/ibar_icf/eco4 $(TOP_WORK)/reports/asap7/ibar_icf/eco4
	cp $(TOP_ECO3)/6_final.odb $(TOP_ECO3)/6_final.sdc $(TOP_ECO3)/6_final.spef $(TOP_ECO3)/1_2_yosys.v $(TOP_ECO4)/
	$(ORFS_TOP) FLOW_VARIANT=eco4 vars
	export FLOW_HOME=$(FLOW_HOME) && cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/ibar_icf/eco4/vars.sh && \
	  ICF_ECO_PRE_TCL=$(ICF_ROOT)/flow/ibar_icf/eco_clock_vt.tcl ICF_CLOCK_VT_CELLS="$(ICF_CLOCK_VT_CELLS)" \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/eco.tcl \
	    > $(TOP_WORK)/logs/asap7/ibar_icf/eco4/6_0_eco.log 2>&1 || \
	  { tail -30 $(TOP_WORK)/logs/asap7/ibar_icf/eco4/6_0_eco.log; exit 1; }
	$(ORFS_TOP) FLOW_VARIANT=eco4 do-6_report do-gds

# Timing views and abstracts, one corner a session, so that the fast view keeps
# fast delays. The early views, from the partition's clock tree, let the top be
# synthesized and placed while the partition is routed; the top's clock tree and
# the hand-off use the final views, from 6_final with its parasitics. A view is
# replaced only when its content changes, since the top's synthesis follows the
# file's date.
PART_VIEWS := $(PART_WORK)/views
TOP_VIEWS := $(TOP_WORK)/views

# level, work folder, results folder, views folder, stage
define write_views
	mkdir -p $(4)
	for corner in TC:typical BC:fast WC:slow; do \
	  name=$${corner##*:}; \
	  $(call orfs,$(1),$(2)) vars CORNERS= CORNER=$${corner%%:*} || exit 1; \
	  CHECK_VARS=$(2)/objects/asap7/$(1)/base/vars.tcl ICF_ROOT=$(ICF_ROOT) VIEW_ODB=$(3)/$(5).odb \
	  VIEW_SPEF=$$([ $(5) = 6_final ] && echo $(3)/6_final.spef) \
	  VIEW_LIB=$(4)/new_$$name.lib VIEW_LEF=$(4)/new.lef \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/write_views.tcl \
	    > $(4)/$$name.log 2>&1 || { tail -20 $(4)/$$name.log; exit 1; }; \
	  cmp -s $(4)/new_$$name.lib $(4)/$(1)_$$name.lib || mv $(4)/new_$$name.lib $(4)/$(1)_$$name.lib; \
	  cmp -s $(4)/new.lef $(4)/$(1).lef || mv $(4)/new.lef $(4)/$(1).lef; \
	  rm -f $(4)/new_$$name.lib $(4)/new.lef; \
	done
endef

.PHONY: part-views part-final-views top-final-views
part-views: part-abstract
	$(call write_views,icf_partition,$(PART_WORK),$(PART_RESULTS),$(PART_VIEWS)/early,4_cts)

part-final-views: part-eco
	$(call write_views,icf_partition,$(PART_WORK),$(PART_ECO),$(PART_VIEWS),6_final)

top-final-views: top-eco4
	$(call write_views,ibar_icf,$(TOP_WORK),$(TOP_FINAL),$(TOP_VIEWS),6_final)

# top
top-synth: part-views
	$(ORFS_TOP) synth

top-place: top-synth
	$(call restart,$(TOP_RESULTS),2_1_floorplan,$(TOP_FLOORPLAN_INPUTS),$(FLOORPLAN_ON))
	$(call restart,$(TOP_RESULTS),3_3_place_gp,$(TOP_PLACE_INPUTS),$(PLACE_ON))
	$(ORFS_TOP) place
	$(ORFS_TOP) place_repair_timing
	# The clock tree starts from 3_place.odb, which the flow copies from the legal
	# placement before the repair, so the repaired placement takes its place.
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

# The top's clock tree and routing are built against the partition's final
# views, since the tree allows for the latency that they give.
# After the tree, hold is repaired once more with the shift mode's constraints
# in sessions of their own, one corner each (flow/mode_hold.tcl), before global
# route.
# Each stage can be taken alone: top-cts (tree and shift hold sessions), top-grt
# (global route with its repair), top-final (detailed route, fill and GDS).
.PHONY: top-cts top-grt
top-cts: top-place part-final-views
	$(call restart,$(TOP_RESULTS),4_1_cts,$(CTS_INPUTS) $(ICF_ROOT)/flow/ibar_icf/flow.sdc $(PART_VIEWS)/icf_partition_slow.lib $(PART_VIEWS)/icf_partition_fast.lib,$(CTS_ON))
	$(ORFS_TOP) cts
	if [ ! -f $(TOP_RESULTS)/4_cts.shift_hold ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_RESULTS)/4_cts.shift_hold ]; then \
	  $(ORFS_TOP) vars && \
	  for corner in fast slow; do \
	    ICF_MODE_HOLD_ODB=$(TOP_RESULTS)/4_cts.odb ICF_MODE_HOLD_SDC=$(ICF_ROOT)/constraints/ibar_icf.shift.sdc \
	    ICF_MODE_HOLD_VARS=$(TOP_WORK)/objects/asap7/ibar_icf/base/vars.tcl ICF_MODE_HOLD_CORNER=$$corner \
	    openroad -exit -no_splash -threads $(FLOW_CORES) $(ICF_ROOT)/flow/mode_hold.tcl \
	      > $(TOP_WORK)/logs/asap7/ibar_icf/base/4_2_shift_hold_$$corner.log 2>&1 || \
	    { tail -20 $(TOP_WORK)/logs/asap7/ibar_icf/base/4_2_shift_hold_$$corner.log; exit 1; }; \
	  done && \
	  touch $(TOP_RESULTS)/4_cts.shift_hold; \
	fi

top-grt: top-cts
	$(ORFS_TOP) grt

top-final: top-grt
	$(ORFS_TOP) finish

# floorplan and scan targets on each placed level
check-floorplan:
	$(ORFS_PART) vars
	export FLOW_HOME=$(FLOW_HOME) && . $(PART_WORK)/objects/asap7/icf_partition/base/vars.sh && \
	  CHECK_ODB=$(PART_RESULTS)/3_6_place_repair_timing.odb openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/check_floorplan.tcl
	$(ORFS_TOP) vars
	export FLOW_HOME=$(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/ibar_icf/base/vars.sh && \
	  CHECK_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/check_floorplan.tcl

# slack of each placed level in every mode, at the slow corner
.PHONY: report-modes
report-modes:
	for mode in func shift capture; do \
	  CHECK_VARS=$(PART_WORK)/objects/asap7/icf_partition/base/vars.tcl CHECK_ODB=$(PART_RESULTS)/3_6_place_repair_timing.odb \
	  CHECK_SDC=$(ICF_ROOT)/constraints/icf_partition.$$mode.sdc ICF_ROOT=$(ICF_ROOT) \
	  openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/report_modes.tcl > $(PART_RESULTS)/modes.$$mode.txt || exit 1; \
	  CHECK_VARS=$(TOP_WORK)/objects/asap7/ibar_icf/base/vars.tcl CHECK_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	  CHECK_SDC=$(ICF_ROOT)/constraints/ibar_icf.$$mode.sdc ICF_ROOT=$(ICF_ROOT) \
	  openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/report_modes.tcl > $(TOP_RESULTS)/modes.$$mode.txt || exit 1; \
	done
	grep -h '^MODE' $(PART_RESULTS)/modes.*.txt $(TOP_RESULTS)/modes.*.txt

# layout pictures for the run records, drawn from the instance boxes
IMAGE_STAGE ?= 3_6_place_repair_timing

define layout_image
CHECK_ODB=$(1)/$(IMAGE_STAGE).odb BOXES_OUT=$(1)/$(IMAGE_STAGE).boxes openroad -exit -no_splash $(ICF_ROOT)/flow/dump_boxes.tcl
$(PYTHON_EXE) $(ICF_ROOT)/flow/layout_picture.py $(1)/$(IMAGE_STAGE).boxes $(1)/$(IMAGE_STAGE).png
endef

.PHONY: part-image top-image top-congestion-image
part-image:
	$(call layout_image,$(PART_RESULTS))

top-image:
	$(call layout_image,$(TOP_RESULTS))

# the routed top's own wires, from its final GDS, for the run records
# (ROUTED_IMAGE names the picture)
ROUTED_VARIANT ?= eco4
ROUTED_IMAGE ?= $(TOP_WORK)/results/asap7/ibar_icf/$(ROUTED_VARIANT)/6_final_routed.png
.PHONY: top-routed-image
top-routed-image:
	$(PYTHON_EXE) $(ICF_ROOT)/flow/routed_picture.py $(TOP_WORK)/results/asap7/ibar_icf/$(ROUTED_VARIANT)/6_final.gds $(ROUTED_IMAGE)

# the outline picture of the integration guide, from the top's floorplan
OUTLINE_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
OUTLINE_TEXT ?= $(TOP_RESULTS)/2_floorplan.outline

.PHONY: outline-image
outline-image:
	mkdir -p $(dir $(OUTLINE_TEXT))
	CHECK_ODB=$(OUTLINE_ODB) OUTLINE_OUT=$(OUTLINE_TEXT) openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/dump_outline.tcl
	$(PYTHON_EXE) $(ICF_ROOT)/flow/outline_picture.py $(OUTLINE_TEXT) $(ICF_ROOT)/doc/integration_outline.png

# the top after global route with its overflowing gcells in red
# (scripts/congestion_boxes.py reads the router's congestion report)
top-congestion-image:
	CHECK_ODB=$(TOP_RESULTS)/5_1_grt.odb BOXES_OUT=$(TOP_RESULTS)/5_1_grt.boxes openroad -exit -no_splash $(ICF_ROOT)/flow/dump_boxes.tcl
	python3 $(ICF_ROOT)/scripts/congestion_boxes.py $(TOP_WORK)/reports/asap7/ibar_icf/base/congestion.rpt >> $(TOP_RESULTS)/5_1_grt.boxes
	$(PYTHON_EXE) $(ICF_ROOT)/flow/layout_picture.py $(TOP_RESULTS)/5_1_grt.boxes $(TOP_RESULTS)/5_1_grt_congestion.png

# Netlist integrity of the top: every logic cell keeps its drivers from global
# placement to DRIVER_STAGE, up to pin swaps and clones (scripts/compare_drivers.py)
DRIVER_STAGE ?= 6_final
.PHONY: check-drivers
check-drivers:
	CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb DRIVER_MAP=$(TOP_RESULTS)/drivers_3_3.txt \
	  openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/driver_map.tcl > $(TOP_RESULTS)/drivers_3_3.log 2>&1
	CHECK_ODB=$(TOP_RESULTS)/$(DRIVER_STAGE).odb DRIVER_MAP=$(TOP_RESULTS)/drivers_$(DRIVER_STAGE).txt \
	  openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/driver_map.tcl > $(TOP_RESULTS)/drivers_$(DRIVER_STAGE).log 2>&1
	$(PYTHON_EXE) $(ICF_ROOT)/scripts/compare_drivers.py $(TOP_RESULTS)/drivers_3_3.txt $(TOP_RESULTS)/drivers_$(DRIVER_STAGE).txt
