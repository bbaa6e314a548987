export PLATFORM = asap7
export DESIGN_NAME = ibar_icf
export DESIGN_NICKNAME = ibar_icf

PARTITION_RESULTS = $(ICF_ROOT)/build/flow/icf_partition/results/asap7/icf_partition/base

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the partition is read from its timing view, so its own RTL and the wrappers of
# the SRAMs inside it stay out
ICF_RTL ?= $(ICF_ROOT)/rtl
export VERILOG_FILES = $(filter-out %/icf_partition.sv %/icf_sram_128x64.sv %/icf_sram_256x64.sv, \
                         $(sort $(wildcard $(ICF_RTL)/*.sv)))
export SDC_FILE = $(ICF_ROOT)/flow/ibar_icf/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# batch banks and the hardened partition, each by its abstract and timing view
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PARTITION_RESULTS)/icf_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PARTITION_RESULTS)/icf_partition_typ.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: an L core of W x H with its north-east quarter notched out, inside a
# die 0.54 um larger on every side
# a = b = 114.48 (partition), c = 11.88 (channels), t = 40.23 (band), band halo 2.97
# W = 2a + 2c = 252.72, H = t + 2.97 + 3b + 2c = 410.4
export DIE_AREA = 0 0 253.8 411.48
export CORE_AREA = 0.54 0.54 253.26 410.94
export FOOTPRINT_TCL = $(ICF_ROOT)/flow/ibar_icf/outline.tcl
export POST_FLOORPLAN_TCL = $(ICF_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ICF_ROOT)/flow/ibar_icf/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ICF_ROOT)/flow/ibar_icf/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# io placement repeats the floorplan's pin placement under the same constraints,
# away from the notch's edges
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 0.096 -exclude top:126.9-253.8 -exclude right:205.74-411.48
# the floorplan step removes the synthesis buffers rather than repairing timing,
# which at this size takes longer than the placement
export REMOVE_ABC_BUFFERS = 1
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(ICF_ROOT)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(ICF_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(ICF_ROOT)/flow/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ICF_ROOT)/flow/connect_supplies.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST = 32
