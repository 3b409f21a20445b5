ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/infra
RTL ?= $(ROOT)/rtl
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
VFLAGS := --binary --timing --assert -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -I$(RTL)

FRAMING_RTL := dup_pkg.sv dup_fab_port.sv dup_fab_guide.sv dup_fab_tof.sv dup_fab_input.sv
FIFO_RTL := dup_sync.sv dup_clock_gate.sv dup_async_fifo.sv
STREAM_RTL := dup_pkg.sv dup_clock_gate.sv dup_sync.sv dup_reset_sync.sv dup_async_fifo.sv dup_crossing.sv \
	dup_fab_port.sv dup_fab_guide.sv dup_fab_tof.sv dup_fab_input.sv dup_fab_output.sv dup_reset_ctrl.sv
DRAIN_RTL := dup_pkg.sv dup_clock_gate.sv dup_drain.sv dup_power_ctrl.sv
MODELS := $(ROOT)/tests/models/sg13g2_slgcp_1.v

BENCHES := fab_framing_tb async_fifo_tb stream_reset_tb drain_tb

.PHONY: all $(BENCHES)
all: $(BENCHES)

fab_framing_tb_SOURCES := $(addprefix $(RTL)/,$(FRAMING_RTL))
async_fifo_tb_SOURCES := $(addprefix $(RTL)/,$(FIFO_RTL)) $(MODELS)
stream_reset_tb_SOURCES := $(addprefix $(RTL)/,$(STREAM_RTL)) $(MODELS)
drain_tb_SOURCES := $(addprefix $(RTL)/,$(DRAIN_RTL)) $(MODELS)

define bench_build
$(BUILD)/$(1)/bench: $(1).sv $$($(1)_SOURCES) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o bench \
		$$($(1)_SOURCES) $(1).sv >$(BUILD)/$(1).build.log 2>&1 || (tail -30 $(BUILD)/$(1).build.log; exit 1)
endef
$(foreach bench,$(BENCHES),$(eval $(call bench_build,$(bench))))

# every seed must print the pass line and no error
$(BENCHES): %: $(BUILD)/%/bench
	@for seed in $(SEEDS); do \
		$< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 $(PLUSARGS) >$(BUILD)/$*.seed$$seed.log 2>&1; \
		if grep -q '^BENCH PASS$$' $(BUILD)/$*.seed$$seed.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/$*.seed$$seed.log; then \
			echo "$* seed $$seed: pass"; \
		else \
			tail -20 $(BUILD)/$*.seed$$seed.log; echo "$* seed $$seed: FAIL"; exit 1; \
		fi; \
	done
