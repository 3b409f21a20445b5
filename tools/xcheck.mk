# four-state simulation of the whole block from an unknown start: no control
# output may be unknown after a reset
XCHECK_BUILD ?= $(CURDIR)/build/xcheck
XCHECK_THREADS ?= 4
XCHECK_RTL = rtl/dup_pkg.sv $(filter-out rtl/dup_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_MODELS = $(addprefix -v $(XCHECK_KIT)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v) -v tests/models/sg13g2_slgcp_1.v
XCHECK_STARTS = fab both

.PHONY: xcheck

# one run for each first reset: the fabric reset alone, and both together
xcheck:
	mkdir -p $(XCHECK_BUILD)
	@failed=0; \
	for first in $(XCHECK_STARTS); do \
	  log=$(XCHECK_BUILD)/xcheck_$$first.log; \
	  poppy sim --threads $(XCHECK_THREADS) --timescale 1ns/1ps -DFUNCTIONAL --top xcheck_tb \
	    $(XCHECK_MODELS) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv +first=$$first > $$log 2>&1; \
	  status=$$?; \
	  echo "first reset $$first: $$(grep -E '^XCHECK (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  grep -E '^ERROR' $$log | head -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then failed=1; fi; \
	done; \
	exit $$failed
