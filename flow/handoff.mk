# Hand-off to chip integration under build/handoff, one folder a level, with logs
# and the record of the commit and run that made each file in build/handoff_work.
# part-final-views reruns the partition's ECO every time, so a hand-off from the
# databases as they stand is made with -o part-final-views -o top-final-views.
HANDOFF := $(ICF_ROOT)/build/handoff
HANDOFF_WORK := $(ICF_ROOT)/build/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_MODES := func shift capture

HANDOFF_COMMIT := $(shell git -C $(ICF_ROOT) rev-parse HEAD)$(shell git -C $(ICF_ROOT) diff --quiet HEAD -- || echo -dirty)
ifndef HANDOFF_RUN
HANDOFF_RUN := handoff-$(shell date -u +%Y%m%dT%H%M%SZ)
endif

# liberty of each level at a corner: the kit's cells of every Vt, the macros' one
# view, and at the top the partition's final view of the corner
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_STEM_slow := SS
HANDOFF_STEM_fast := FF
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
handoff_macros_icf_partition = $(HANDOFF_KIT_LIBS)/fakeram_256x64.lib $(HANDOFF_KIT_LIBS)/fakeram7_128x64.lib
handoff_macros_ibar_icf = $(HANDOFF_KIT_LIBS)/fakeregfile_64x64.lib $(PART_VIEWS)/icf_partition_$(1).lib
handoff_libs = $(call handoff_kit_libs,$(HANDOFF_STEM_$(2))) $(call handoff_macros_$(1),$(2))

# A target is removed and its record written before it is made, so that a failed
# step leaves neither an old file nor a record that names the wrong run.
handoff_record = $(@:$(HANDOFF)/%=$(HANDOFF_WORK)/made/%)
define handoff_start
rm -f $@
mkdir -p $(@D) $(dir $(handoff_record)) $(HANDOFF_WORK)/logs
echo "$(HANDOFF_COMMIT) $(HANDOFF_RUN) $(patsubst $(ICF_ROOT)/%,%,$(1))" > $(handoff_record)
endef

define handoff_copy
$(call handoff_start,$<)
cp $< $@.partial
mv $@.partial $@
endef

handoff_openroad = openroad -exit -no_splash -threads 1 $(ICF_ROOT)/flow/$(1) > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/logs/$(@F).log; exit 1; }

# level, final results, views, views target, scan order of the partition (top only)
define handoff_level
$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef .scan_chains.txt) \
  $(patsubst %,$(HANDOFF)/$(1)/$(1)_%.lib,$(HANDOFF_CORNERS)) \
  $(patsubst %,$(HANDOFF)/$(1)/$(1)_%.spef,$(HANDOFF_CORNERS)) \
  $(patsubst %,$(HANDOFF)/$(1)/$(1).%.sdc,$(HANDOFF_MODES)) \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(patsubst %,$(HANDOFF)/$(1)/timing/$(1).%.$(corner).rpt,$(HANDOFF_MODES)))

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1).%: $(2)/6_final.% | $(4)
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef | $(4)
	$$(handoff_copy)

$(patsubst %,$(HANDOFF)/$(1)/$(1)_%.lib,$(HANDOFF_CORNERS)): $(HANDOFF)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib | $(4)
	$$(handoff_copy)

# The kit has one set of extraction rules, so the one SPEF serves every corner.
$(patsubst %,$(HANDOFF)/$(1)/$(1)_%.spef,$(HANDOFF_CORNERS)): $(2)/6_final.spef | $(4)
	$$(handoff_copy)

$(patsubst %,$(HANDOFF)/$(1)/$(1).%.sdc,$(HANDOFF_MODES)): $(HANDOFF)/$(1)/$(1).%.sdc: $(ICF_ROOT)/constraints/$(1).%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).scan_chains.txt: $(2)/6_final.odb $(ICF_ROOT)/constraints/$(1).shift.sdc $(5) \
    $(call handoff_libs,$(1),slow) $(ICF_ROOT)/flow/scan_chain_order.tcl | $(4)
	$$(call handoff_start,$(2)/6_final.odb $(5))
	ICF_ROOT=$(ICF_ROOT) LIB_FILES='$(call handoff_libs,$(1),slow)' HANDOFF_ODB=$(2)/6_final.odb \
	  HANDOFF_SDC=$(ICF_ROOT)/constraints/$(1).shift.sdc HANDOFF_PART_SCAN=$(5) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_OUT=$$@ $$(call handoff_openroad,scan_chain_order.tcl)
endef

# level, final results, views target, corner
define handoff_timing
$(patsubst %,$(HANDOFF)/$(1)/timing/$(1).%.$(4).rpt,$(HANDOFF_MODES)): $(HANDOFF)/$(1)/timing/$(1).%.$(4).rpt: \
    $(2)/6_final.odb $(2)/6_final.spef $(ICF_ROOT)/constraints/$(1).%.sdc $(call handoff_libs,$(1),$(4)) \
    $(ICF_ROOT)/flow/timing_reports.tcl $(ICF_ROOT)/flow/report_clock_groups.tcl | $(3)
	$$(call handoff_start,$(2)/6_final.odb $(2)/6_final.spef $(ICF_ROOT)/constraints/$(1).$$*.sdc)
	ICF_ROOT=$(ICF_ROOT) LIB_FILES='$(call handoff_libs,$(1),$(4))' HANDOFF_ODB=$(2)/6_final.odb \
	  HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$(ICF_ROOT)/constraints/$(1).$$*.sdc HANDOFF_CORNER=$(4) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$$@ $$(call handoff_openroad,timing_reports.tcl)
endef

$(if $(PART_ECO),,$(error flow/handoff.mk must be included after flow/flow.mk))
$(eval $(call handoff_level,icf_partition,$(PART_ECO),$(PART_VIEWS),part-final-views,))
$(eval $(call handoff_level,ibar_icf,$(TOP_FINAL),$(TOP_VIEWS),top-final-views,$(HANDOFF)/icf_partition/icf_partition.scan_chains.txt))
$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  $(eval $(call handoff_timing,icf_partition,$(PART_ECO),part-final-views,$(corner))) \
  $(eval $(call handoff_timing,ibar_icf,$(TOP_FINAL),top-final-views,$(corner))))

HANDOFF_MANIFEST = $(PYTHON_EXE) $(ICF_ROOT)/scripts/handoff_manifest.py --handoff $(HANDOFF) --made $(HANDOFF_WORK)/made

.PHONY: handoff part-handoff top-handoff handoff-manifest
part-handoff: $(icf_partition_HANDOFF_FILES)

top-handoff: $(ibar_icf_HANDOFF_FILES)

handoff: part-handoff top-handoff
	$(HANDOFF_MANIFEST)

handoff-manifest:
	$(HANDOFF_MANIFEST)
