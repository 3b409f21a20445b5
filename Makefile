THREADS = 8
DUP_BUILD := $(CURDIR)/build/dup
FLOW_WORK := $(DUP_BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dup/base
RTL := rtl/dup_pkg.sv $(filter-out rtl/dup_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/flow.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) DUP_BUILD=$(DUP_BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)
WRITE_DEF = DEF_FROM=$(RESULTS)/$(1).odb DEF_TO=$(DUP_BUILD)/$(2).def $(LAYOUT) flow/write_def.tcl

.PHONY: all synth unit-counts floorplan place cts timing check-floorplan early picture clean

all: place

synth: $(DUP_BUILD)/synth.v
floorplan: $(DUP_BUILD)/floorplan.def
place: $(DUP_BUILD)/place.def
cts: $(DUP_BUILD)/cts.def

$(DUP_BUILD)/synth.v: $(RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl tools/flow.mk
	mkdir -p $(DUP_BUILD)/synth
	$(SYNTHESIZE) $(DUP_BUILD)/synth constraints/func.sdc $(RTL) > $(DUP_BUILD)/synth/synth.log 2>&1
	cp $(DUP_BUILD)/synth/synth.v $@

$(DUP_BUILD)/floorplan.def: $(DUP_BUILD)/synth.v constraints/flow.sdc constraints/common.sdc flow/config.mk flow/outline.tcl flow/scan_swap.tcl \
		flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/write_def.tcl
	mkdir -p $(RESULTS)
	cp $(DUP_BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(call WRITE_DEF,2_floorplan,floorplan)

$(DUP_BUILD)/place.def: $(DUP_BUILD)/floorplan.def flow/scan_stitch.tcl flow/pins.tcl flow/place_repair.tcl
	$(FLOW) do-place
	$(call WRITE_DEF,3_place,place)

SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

$(DUP_BUILD)/cts.def: $(DUP_BUILD)/place.def flow/cts_macro_clocks.tcl flow/post_cts.tcl
	$(FLOW) do-cts
	$(call WRITE_DEF,4_cts,cts)

unit-counts: $(RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl
	mkdir -p $(DUP_BUILD)/by_unit
	SYNTH_BY_UNIT=1 $(SYNTHESIZE) $(DUP_BUILD)/by_unit constraints/func.sdc $(RTL) > $(DUP_BUILD)/by_unit/synth.log 2>&1
	python3 scripts/cell_counts.py $(DUP_BUILD)/by_unit/synth.v $(addprefix --liberty ,$(SLOW_LIBS)) | tee $(DUP_BUILD)/by_unit/counts.txt
	python3 scripts/cell_counts.py $(DUP_BUILD)/synth.v $(addprefix --liberty ,$(SLOW_LIBS)) | tail -2

timing: $(DUP_BUILD)/place.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_place_timing \
		> $(DUP_BUILD)/place_timing.rpt
	grep -E "^(tns|wns|worst)" $(DUP_BUILD)/place_timing.rpt

check-floorplan: $(DUP_BUILD)/place.def
	python3 scripts/check_floorplan.py --floorplan $(DUP_BUILD)/floorplan.def --placed $(DUP_BUILD)/place.def \
		--config flow/config.mk $(addprefix --lef ,$(LEFS))

early: $(DUP_BUILD)/place.def
	signoff run signoff/dup.toml -j 4 --early $(DUP_BUILD)/place.def --out build/flow/early

picture: $(DUP_BUILD)/place.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$(DUP_BUILD)/place.def IMAGE_OUT=$(DUP_BUILD)/place.png openroad -exit -no_splash flow/picture.tcl

clean:
	rm -rf $(DUP_BUILD)
