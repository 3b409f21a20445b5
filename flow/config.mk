export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = dup
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(DUP_BUILD)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export DUP_FLOW_SDC = $(SDC_FILE)

# kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
# The core is 68% full at the floorplan, with flip-flops counted as their scan
# twins, where the tightest area of the global route stays within what
# detailed routing can fill: 571 rows and an aspect of 1.5 for the
# 4,751,528 um2 of cells and SRAMs that the netlist gives.
export DIE_AREA = 0 0 3257.76 2181.06
export CORE_AREA = 10.08 11.34 3247.68 2169.72
# The stock tie repair gives each tied pin a cell of its own, over 23,000 for
# the reset pins of the registers without reset. flow/ties.tcl gives each
# eight of them one tie cell after the first global placement instead, which
# the timing-driven placement would otherwise buffer.
export SKIP_REPAIR_TIE_FANOUT = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_KEEPOUT = 20
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
# the pin gap on the west and east edges, for about one pin a micrometre
export EDGE_PIN_GAP = 120
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/post_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Spare cells, placed after global placement. Gates of twice the smallest
# drive, because a change's gates lie in several groups and drive wires of
# some hundred micrometres between them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_GRID = 20 14
export SPARE_CELLS = nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 and2 sg13g2_and2_2 or2 sg13g2_or2_2 xor2 sg13g2_xor2_1 \
	inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 mux2 sg13g2_mux2_2 buffer_small sg13g2_buf_2 buffer_big sg13g2_buf_8 \
	flop sg13g2_sdfrbpq_1

# The centre, where the sample file, the window and the depth store meet,
# gets three sites of room beside each of their cells. The placer raises the
# density of the rest to make room for them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hotspot.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/hotspot.tcl
export HOTSPOT_PADDING = window 3 sample_file 3 depth_store 3

# clock tree
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_TOLERANCE = 0.1
export SRAM_CLOCK_SEGMENT = 700
export SRAM_CLOCK_CELL = sg13g2_buf_16
export SRAM_CLOCK_DELAY_CELL = sg13g2_buf_2

# Skew is held to the 300 ps about the mean within which sign-off wants the
# port registers. The 5% derates on each side of a tree branch cost a tenth of
# its delay, so insertion is held to half a core_clk period.
export CLOCK_SKEW_LIMIT = 0.3
export CLOCK_INSERTION_LIMIT = 3.2

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# detailed route and fill; decap cells break the kit's rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/post_fill.tcl

# routed repair, timed with extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTED_SETUP_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = 0

# repair
export HOLD_SLACK_MARGIN = 0.1

# Cells are 51 of the 68% at the floorplan, and the tree and repairs may add a
# fifth to them before the layout counts as bloated.
export UTILISATION_LIMIT = 80
export SKIP_REPORT_METRICS = 1
