XCHECK_BUILD ?= $(CURDIR)/build/xcheck
XCHECK_THREADS ?= 4
XCHECK_SEED ?= 1

# the design's own file list, taken from XCHECK_RTL_DIR so that a copy can stand in
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(addprefix $(XCHECK_RTL_DIR)/,$(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")))

# cell models: the project's clock gate model, or the kit's cell library as a
# netlist sees it, with the memories' timing branch and no timing checks
XCHECK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_MEMORIES = $(addprefix -v $(XCHECK_SRAM)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
XCHECK_MODELS_project = -DFUNCTIONAL $(XCHECK_MEMORIES) -v tests/models/sg13g2_slgcp_1.v
XCHECK_MODELS_kit = -nospecify $(XCHECK_MEMORIES) -v $(XCHECK_CELLS)/sg13g2_stdcell.v -v $(XCHECK_CELLS)/sg13g2_udp.v

XCHECK_CELL_MODELS = project kit
XCHECK_STARTS = fab both
XCHECK_OPENINGS = short full stray

.PHONY: xcheck

# one run for each cell model, first reset (fabric reset alone, or both) and first tile
xcheck:
	mkdir -p $(XCHECK_BUILD)
	@failed=0; \
	if [ -z "$(strip $(XCHECK_RTL))" ]; then echo "no RTL files from design.json"; exit 1; fi; \
	$(foreach cells,$(XCHECK_CELL_MODELS),for first in $(XCHECK_STARTS); do for opening in $(XCHECK_OPENINGS); do \
	  log=$(XCHECK_BUILD)/xcheck_$(cells)_$${first}_$$opening.log; \
	  poppy sim --threads $(XCHECK_THREADS) --timescale 1ns/1ps --top xcheck_tb \
	    $(XCHECK_MODELS_$(cells)) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv \
	    +first=$$first +opening=$$opening +seed=$(XCHECK_SEED) > $$log 2>&1; \
	  status=$$?; \
	  echo "first reset $$first, $$opening first tile, $(cells) cell models: $$(grep -E '^XCHECK (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  grep -E '^ERROR' $$log | head -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then failed=1; fi; \
	done; done;) \
	exit $$failed
