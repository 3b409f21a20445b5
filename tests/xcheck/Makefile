ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/xcheck
RTL ?= $(ROOT)/rtl

include $(ROOT)/tools/sim.mk

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_udp.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the design's own file list, read from RTL so that a copy can stand in
SOURCES = $(addprefix $(RTL)/,$(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")))

.PHONY: xcheck
xcheck:
	mkdir -p $(BUILD)
	@status=0; \
	cd $(ROOT) && $(GATE_SIM) $(call GATE_SIM_LIBRARY,$(CELL_MODELS)) $(call GATE_SIM_TOP,dup_xcheck_tb) \
		$(SOURCES) tests/xcheck/dup_xcheck_tb.sv > $(BUILD)/xcheck.log 2>&1 || status=1; \
	grep 'checks of the control outputs\|XCHECK' $(BUILD)/xcheck.log; \
	grep -q '^XCHECK PASS' $(BUILD)/xcheck.log || status=1; \
	exit $$status
