export PLATFORM = asap7
export DESIGN_NAME = ibar_icf
export DESIGN_NICKNAME = ibar_icf

PARTITION_VIEWS = $(ICF_ROOT)/build/flow/icf_partition/views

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
# Synthesis and placement read the partition's early views, from its clock tree;
# the clock tree and routing read the final ones once they exist.
# The abstract is read at the floorplan: the final one once it exists, since
# sign-off compares the partition's placed abstract with its final LEF.
PARTITION_TIMING = $(if $(wildcard $(PARTITION_VIEWS)/icf_partition_slow.lib),$(PARTITION_VIEWS),$(PARTITION_VIEWS)/early)
PARTITION_ABSTRACT = $(if $(wildcard $(PARTITION_VIEWS)/icf_partition.lef),$(PARTITION_VIEWS),$(PARTITION_VIEWS)/early)/icf_partition.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PARTITION_ABSTRACT)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PARTITION_VIEWS)/early/icf_partition_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# the partition's layout, from its ECO, is merged into the top's GDS
export ADDITIONAL_GDS = $(ICF_ROOT)/build/flow/icf_partition/results/asap7/icf_partition/eco/6_final.gds

# floorplan: an L core of W x H with its north-east quarter notched out, inside a
# die 0.54 um larger on every side
# a = b = 116.64 (partition), c = 11.88 (channels), t = 67.23 (band), band halo 2.97
# W = 2a + 2c = 257.04, H = t + 2.97 + 3b + 2c = 443.88, a multiple of two rows so
# that the notch's edge falls between rows. The band takes all the height that
# the outline's 114,933 um2 leaves (the specification's floorplan section).
export DIE_AREA = 0 0 258.12 444.96
export CORE_AREA = 0.54 0.54 257.58 444.42
export ICF_BAND = 67.23
export ICF_BAND_HALO = 2.97
export ICF_CHANNEL = 11.88
export FOOTPRINT_TCL = $(ICF_ROOT)/flow/ibar_icf/outline.tcl
export POST_FLOORPLAN_TCL = $(ICF_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ICF_ROOT)/flow/ibar_icf/macros.tcl
export POST_MACRO_PLACE_TCL = $(ICF_ROOT)/flow/ibar_icf/channels.tcl
# rows of the region under the notch that stay open in global placement
export ICF_NOTCH_STRIP = 13.5
# width of the rows kept for the candidate port at the band's west end
export ICF_WEST_KEEPOUT = 10.8
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ICF_ROOT)/flow/ibar_icf/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# io placement repeats the floorplan's pin placement under the same constraints,
# away from the notch's edges (x > 129.06 on the top edge, y > 222.48 on the
# right edge, as flow/ibar_icf/outline.tcl excludes them)
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 0.096 -exclude top:129.06-258.12 -exclude right:222.48-444.96
# the floorplan step removes the synthesis buffers rather than repairing timing,
# which at this size takes longer than the placement
export REMOVE_ABC_BUFFERS = 1
# The band's units synthesize to about 64% of its free area (specification,
# Floorplan). At 0.65 the global placer moved whole survivor buffers under the
# notch (run top-place-11), and at 0.70 it still pushed the slot state and part
# of a survivor buffer at the band's east end into the notch (run top-place-13).
export PLACE_DENSITY = 0.78
# With the stock step coefficient of 1.05 the placer diverged near an overflow
# of 0.2 in nine of eleven trials at densities of 0.70 to 0.86, and went back to
# that snapshot or blew up. At 1.02 it reached 0.1 in four of five, the one
# miss at 0.82 (run top-place-13).
export MAX_PLACE_STEP_COEF = 1.02
# survivor return and age limit registers fixed during global placement
export PRE_GLOBAL_PLACE_TCL = $(ICF_ROOT)/flow/ibar_icf/pre_global_place.tcl
export ICF_ANCHOR_Y = 40
export ICF_AGE_ANCHOR_Y = 60
# The placer's congestion estimate spreads each net over its bounding box, and
# the nets of u_partition0 and u_partition1 span partitions that leave only M7
# free, so it finds 69% of the tiles overflowed, inflates cells without end and
# diverges (GPL-0324). Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(ICF_ROOT)/flow/post_global_place.tcl
export ICF_FENCES_TCL = $(ICF_ROOT)/flow/ibar_icf/fences.tcl
export POST_RESIZE_TCL = $(ICF_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(ICF_ROOT)/flow/connect_supplies.tcl
# a legalisation that fails on a cell left in the notch, a partition or a bank is
# run again once with that cell moved to the obstruction's edge
export PRE_DETAIL_PLACE_TCL = $(ICF_ROOT)/flow/ibar_icf/evict_obstructed.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ICF_ROOT)/flow/ibar_icf/evict_obstructed.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ICF_ROOT)/flow/post_repair.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST = 32

# timing is read and repaired at the slow and the fast corner from placement on;
# the banks have one view, derated in the SDC, and the partition a view a corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(PARTITION_TIMING)/icf_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(PARTITION_TIMING)/icf_partition_fast.lib
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
# total negative slack is repaired on the worst 10% of endpoints only: at this
# size each pass over a thousand endpoints takes minutes
export TNS_END_PERCENT = 10
export ICF_SETUP_ITERATIONS = 20
# hold passes at global route (pre_global_route.tcl)
export ICF_HOLD_ITERATIONS = 1600

# clock tree: LVT BUFx12 on M5, bank clock pins on the core clock's register
# tree, and the
# repair done in the hook after the constraints are read again
export ICF_FLOW_SDC = $(ICF_ROOT)/flow/ibar_icf/flow.sdc
export ICF_CTS_MACRO_PINS = fakeregfile* {rclk wclk}
export ICF_CTS_ROOT = u_clock_mux_core/u_mux
export ICF_APB_CLOCK_ROOT = u_clock_mux_apb/u_mux
# After the tree the core clock's units are brought to one arrival at SS
# (clock_balance.tcl): 531 of the 540 setup misses of the routed top-route-12
# passed with launch and capture at one arrival. A partition's registers come
# 230 ps after its clock pin at SS: its sign-off reads a clock latency of 291 ps,
# of which 58 ps is the port's driver (run part-rebuild-1).
export ICF_PARTITION_CLOCK_INSERTION = 230
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder puts the 70 clock gates on a tree of their own as macro sinks,
# by default in clusters of up to 4 gates and 233 um across, and the gated
# registers then spread by 236 ps at SS. In clusters of up to 2 gates and 60 um
# they spread by 153 ps, with the ungated registers unchanged (experiments on the
# placement of run top-route-7, run top-cts-3). -balance_levels is obsolete in
# this OpenROAD (CTS-0132) and was dropped.
# The tree reached the channel registers in ch01 from the band over 272 um of
# wire with no buffer of its own, and the repeater that -repair_clock_nets put
# there afterwards was left out of the balance, so they came 278 ps late at
# sign-off (runs top-route-8, top-signoff-3). The builder now buffers every
# 60 um itself.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 60 \
                  -distance_between_buffers 60
export SKIP_CTS_REPAIR_TIMING = 1
# hold repair after the tree may use the kit's delay cells (post_cts.tcl)
export ICF_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export PRE_CTS_TCL = $(ICF_ROOT)/flow/pre_cts.tcl
# clock gates and multiplexers locked for the tree, so that it does not clone
# them (pre_cts.tcl, run top-route-14)
export ICF_CTS_LOCK_GATERS = 1
export POST_CTS_TCL = $(ICF_ROOT)/flow/post_cts.tcl
# port registers of clk within 20 ps of their mean arrival after the tree, by
# delay cells on early ones and a level up the tree for late ones; the cells with
# their delay at SS in ps, shortest first (port_clock_balance.tcl)
export ICF_PORT_SKEW_PORTS = cand_* batch_* l1_* scan_in* scan_out*
export ICF_PORT_SKEW_TOLERANCE = 20
export ICF_PORT_DELAY_CELLS = BUFx2_ASAP7_75t_L 15 HB1xp67_ASAP7_75t_L 25 HB2xp67_ASAP7_75t_L 40 HB3xp67_ASAP7_75t_L 50 HB4xp67_ASAP7_75t_L 65
export ICF_SCAN_BY_CLOCK = 1
export ICF_SCAN_END_NEAR_PORT = 1

# the flow's own drop analysis is left out: M8 and M9 have no resistance in the
# platform, and sign-off analyses the drop from the bumps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ICF_ROOT)/flow/pre_global_route.tcl
# With M7 on top, global route blocks it over the partitions, whose obstructions
# reach M6 (run top-route-3); M8 is opened for global route with no capacity.
export ICF_GRT_SHADOW_LAYER = M8
# After 30 passes the overflow was on the horizontal layers in the band and ch12
# (M6 759, M4 174, M2 184), with the vertical ones 25% to 54% used (run
# top-route-6), so M4 and M6 keep more of their tracks than the platform's 0.25.
# With the channel registers under their pins the overflow left ch12's mouth and
# stood at the band's west edge by the candidate pins and along the partitions'
# east edges (241 gcells after ten passes with 0.15, 142 with 0.05, run
# top-route-8), so M4 and M6 keep nearly all their tracks; they hold no cell pins.
export ICF_GRT_LAYER_ADJUSTMENTS = M4 0.05 M6 0.05
# The gcells on the partitions' edges and keep-out rings keep no track of M2 to
# M6 (pre_global_route.tcl): global route counted some there, where the
# layout has none (run top-route-12). The overflow after ten passes stood the
# same, 61 gcells, on the same nets (trial on top-route-12's tree, run
# top-route-13).
export ICF_GRT_EDGE_STRIP = 0.6
# Global route reads the partitions as core cells, so that it does not halve M7
# over their M6 obstructions (pre_global_route.tcl, run top-route-14).
export ICF_GRT_CORE_MASTERS = icf_partition
# the nets on overflowing gcells after the router's passes are routed again,
# once, with every other net in place (pre_global_route.tcl); the incremental
# route writes no congestion report, so the detailed route judges it (run
# top-route-13)
export ICF_GRT_REROUTE_ROUNDS = 1
export POST_GLOBAL_ROUTE_TCL = $(ICF_ROOT)/flow/post_repair.tcl
# guides left on the shadow layer move down to the top routing layer's direction
export PRE_DETAIL_ROUTE_TCL = $(ICF_ROOT)/flow/pre_detail_route.tcl
# Global route ends with no overflow, or the stage fails. With M7 halved over the
# partitions it did not: after ten passes the overflow rose again with each
# further pass (241, 551, 992, 1,534 gcells at 10, 15, 20 and 25 passes, run
# top-route-8). With the partitions read as core cells (ICF_GRT_CORE_MASTERS) it
# ended at none after seven extra passes on top-route-13's tree (run
# top-route-14). Repair then runs on its parasitics.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose
# the kit has no antenna rules, and over the overflow the stage's antenna check
# came before the refused parasitics (run top-route-2)
export SKIP_ANTENNA_REPAIR = 1

# the flow's metric reports take longer than the stages at this size; sign-off
# measures the routed top
export SKIP_REPORT_METRICS = 1
