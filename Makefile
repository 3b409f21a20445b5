SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS = 8
DUP_BUILD := $(CURDIR)/build/dup
FLOW_WORK := $(DUP_BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dup/base
STAMPS := $(DUP_BUILD)/stamps
RTL := rtl/dup_pkg.sv $(filter-out rtl/dup_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the released layout, which the views, the checks and sign-off read
LAYOUT_BUILD = $(DUP_BUILD)
LAYOUT_RESULTS = $(RESULTS)
LAYOUT_STAGE = 5_route
LAYOUT_ROUTED = $(DUP_BUILD)/route.def
SIGNOFF_CONFIG = signoff/dup.toml

include tools/flow.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) DUP_BUILD=$(DUP_BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)
WRITE_DEF = DEF_FROM=$(RESULTS)/$(1).odb DEF_TO=$(DUP_BUILD)/$(2).def $(LAYOUT) flow/write_def.tcl

SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

.PHONY: all synth unit-counts floorplan place cts grt route final gds layout-gds timing check-floorplan early \
	flow-checks clock-report ci-flow equivalence so-timing spare-map picture unit-picture clean FORCE

all: gds

# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout dates every file anew while build/ is kept. Each
# stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ.
$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# synthesis
INPUTS_synth = $(RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl tools/flow.mk
synth: $(DUP_BUILD)/synth.v
$(DUP_BUILD)/synth.v: $(STAMPS)/synth
	mkdir -p $(DUP_BUILD)/synth
	$(SYNTHESIZE) $(DUP_BUILD)/synth constraints/func.sdc $(RTL) > $(DUP_BUILD)/synth/synth.log 2>&1
	cp $(DUP_BUILD)/synth/synth.v $@

# floorplan, grid and scan swap
INPUTS_floorplan = $(DUP_BUILD)/synth.v tools/parasitics.tcl constraints/flow.sdc constraints/common.sdc flow/config.mk flow/outline.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/write_def.tcl
floorplan: $(DUP_BUILD)/floorplan.def
$(DUP_BUILD)/floorplan.def: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(DUP_BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(call WRITE_DEF,2_floorplan,floorplan)

# placement, scan stitching, pins and setup repair
INPUTS_place = $(DUP_BUILD)/floorplan.def flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/place_repair.tcl \
	flow/hotspot.tcl flow/units.tcl flow/post_place_skip_io.tcl flow/ties.tcl flow/spares.tcl
place: $(DUP_BUILD)/place.def
$(DUP_BUILD)/place.def: $(STAMPS)/place
	$(FLOW) do-place
	$(call WRITE_DEF,3_place,place)

# clock tree, SRAM clock branch, setup and hold repair
INPUTS_cts = $(DUP_BUILD)/place.def flow/config.mk flow/cts_macro_clocks.tcl flow/sram_clocks.tcl flow/post_cts.tcl
cts: $(DUP_BUILD)/cts.def
$(DUP_BUILD)/cts.def: $(STAMPS)/cts
	$(FLOW) do-cts
	$(call WRITE_DEF,4_cts,cts)

# global route
INPUTS_grt = $(DUP_BUILD)/cts.def flow/config.mk flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl
grt: $(DUP_BUILD)/grt.def
$(DUP_BUILD)/grt.def: $(STAMPS)/grt
	$(FLOW) do-5_1_grt
	$(call WRITE_DEF,5_1_grt,grt)

# detailed route, antenna repair and fill cells
INPUTS_route = $(DUP_BUILD)/grt.def flow/config.mk flow/post_fill.tcl tools/route_repair.tcl
route: $(DUP_BUILD)/route.def
$(DUP_BUILD)/route.def: $(STAMPS)/route
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call WRITE_DEF,5_route,route)

# final netlist, parasitics and GDS
INPUTS_final = $(DUP_BUILD)/route.def flow/config.mk
final: $(DUP_BUILD)/final.def
$(DUP_BUILD)/final.def: $(STAMPS)/final
	$(FLOW) do-finish
	cp $(RESULTS)/6_final.v $(DUP_BUILD)/final.v
	cp $(RESULTS)/6_final.def $@

# a stage's inputs are built before its stamp is taken
$(foreach stage,synth floorplan place cts grt route final,$(eval $(STAMPS)/$(stage): $$(INPUTS_$(stage))))

gds: $(DUP_BUILD)/dup.gds

# the GDS of the released layout
layout-gds: $(LAYOUT_BUILD)/dup.gds
$(DUP_BUILD)/dup.gds: $(DUP_BUILD)/final.def
	$(FLOW) do-gds
	python3 scripts/check_top_metal.py $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.gds $@

unit-counts: $(RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl
	mkdir -p $(DUP_BUILD)/by_unit
	SYNTH_BY_UNIT=1 $(SYNTHESIZE) $(DUP_BUILD)/by_unit constraints/func.sdc $(RTL) > $(DUP_BUILD)/by_unit/synth.log 2>&1
	python3 scripts/cell_counts.py $(DUP_BUILD)/by_unit/synth.v $(addprefix --liberty ,$(SLOW_LIBS)) | tee $(DUP_BUILD)/by_unit/counts.txt
	python3 scripts/cell_counts.py $(DUP_BUILD)/synth.v $(addprefix --liberty ,$(SLOW_LIBS)) | tail -2

timing: $(DUP_BUILD)/place.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_place_timing \
		> $(DUP_BUILD)/place_timing.rpt
	grep -E "^(tns|wns|worst)" $(DUP_BUILD)/place_timing.rpt

# checks of the floorplan, the clock trees and the routed design
check-floorplan: $(DUP_BUILD)/place.def
	python3 scripts/check_floorplan.py --floorplan $(DUP_BUILD)/floorplan.def --placed $(DUP_BUILD)/place.def \
		--config flow/config.mk $(addprefix --lef ,$(LEFS))

clock-report: $(LAYOUT_ROUTED)
	status=0; for corner in slow fast; do \
		$(FLOW) run FLOW_VARIANT=base RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl REPORT_STAGE=$(LAYOUT_STAGE) CORNERS=$$corner \
			RUN_LOG_NAME_STEM=clock_tree_$$corner > $(DUP_BUILD)/clock_tree_$$corner.log || status=1; \
		grep -E "^(clock|  |FAIL)" $(DUP_BUILD)/clock_tree_$$corner.log; \
	done; exit $$status

flow-checks: $(LAYOUT_ROUTED)
	status=0; \
	$(FLOW) run FLOW_VARIANT=base RUN_SCRIPT=$(CURDIR)/scripts/check_route.tcl CHECK_STAGE=$(LAYOUT_STAGE) \
		PENDING=$(CURDIR)/signoff/pending \
		RUN_LOG_NAME_STEM=check_route > $(DUP_BUILD)/check_route.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|open|  |utilisation|antenna|setup|hold|flow checks|Error)" $(DUP_BUILD)/check_route.log; \
	python3 scripts/check_top_metal.py $(LAYOUT_ROUTED) || status=1; \
	exit $$status

early: $(DUP_BUILD)/place.def
	signoff run signoff/dup.toml -j 4 --early $(DUP_BUILD)/place.def --out build/dup/early

# the flow at full size through detailed routing, with its checks
ci-flow:
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory early

include tools/equivalence.mk

# timing sign-off of the routed design
so-timing: $(LAYOUT_BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,constrained,sdc,exceptions -j 8 --out build/flow/so-timing

# spare cells by kind, their distance to the logic and a map of the groups;
# for the change, the spares that it uses are drawn in red
spare-map: $(LAYOUT_BUILD)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py $(LAYOUT_BUILD)/final.def --out $(LAYOUT_BUILD)/spares.png \
		$(foreach lef,$(filter-out %sg13g2_stdcell.lef,$(LEFS)),--lef $(lef)) \
		| tee $(LAYOUT_BUILD)/spares.txt

picture: $(LAYOUT_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$(LAYOUT_BUILD)/final.def IMAGE_OUT=$(LAYOUT_BUILD)/final.png openroad -exit -no_splash flow/picture.tcl

# cells by unit with the SRAMs and pin sides, and the congestion of the global route
unit-picture: $(DUP_BUILD)/grt.def flow/unit_map.tcl flow/units.tcl scripts/floorplan_picture.py
	DEF_IN=$(DUP_BUILD)/grt.def MAP_OUT=$(DUP_BUILD)/units.map openroad -exit -no_splash -threads $(THREADS) flow/unit_map.tcl \
		> $(DUP_BUILD)/unit_map.log
	python3 scripts/floorplan_picture.py $(DUP_BUILD)/units.map --out $(DUP_BUILD)/units.png \
		--guides $(RESULTS)/route.guide --congestion $(DUP_BUILD)/congestion.png

clean:
	rm -rf $(DUP_BUILD)

-include checks.mk
-include test.mk
-include handoff.mk
-include harness.mk
-include floor.mk
