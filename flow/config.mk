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
# The outline was frozen with the RTL, where the netlist filled 56% of the
# core, and no longer follows the netlist.
export DIE_AREA = 0 0 3513.12 2351.16
export CORE_AREA = 10.08 11.34 3503.04 2339.82
export SKIP_REPAIR_TIE_FANOUT = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_KEEPOUT = 20
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_TOLERANCE = 0.1
export SRAM_CLOCK_SEGMENT = 700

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

# repair
export HOLD_SLACK_MARGIN = 0.1

# Cells are 42 of the 56% at the floorplan, and the tree and repairs may add a
# fifth to them before the layout counts as bloated.
export UTILISATION_LIMIT = 65
export SKIP_REPORT_METRICS = 1
