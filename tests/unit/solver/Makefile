ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/solver/unit
SEED ?= 1
CASES := default lambda short
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
MODELS := -v $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v -v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          -v $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v -v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
LANE_RTL ?= $(ROOT)/rtl/dup_lane.sv $(ROOT)/rtl/dup_lane_reciprocal.sv
SOLVER_RTL := $(addprefix $(ROOT)/rtl/,dup_pkg.sv dup_clock_gate.sv dup_sram_1p.sv dup_sram_2p.sv \
              dup_edge_store.sv dup_depth_store.sv dup_sample_file.sv dup_window.sv dup_gather.sv \
              dup_prolong.sv dup_sequencer.sv dup_solver.sv)
RTL := $(SOLVER_RTL) $(LANE_RTL)
BENCH := $(CURDIR)/solver_tb.sv
VERILATOR := verilator -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: test vectors lint clean

test: $(BUILD)/obj/Vsolver_tb vectors
	@for case in $(CASES); do \
	  echo "case $$case"; \
	  $(BUILD)/obj/Vsolver_tb +vectors=$(BUILD)/$$case | tee $(BUILD)/$$case.log | grep -v '^-'; \
	  tail -n 5 $(BUILD)/$$case.log | grep -q '^BENCH PASS' || exit 1; \
	done
	@echo "case default, words at the guide input's pace"
	@$(BUILD)/obj/Vsolver_tb +vectors=$(BUILD)/default +rate=8 | tee $(BUILD)/paced.log | grep -v '^-'
	@tail -n 5 $(BUILD)/paced.log | grep -q '^BENCH PASS'
	@echo "case short, a slow drain that holds the fine prolongation back"
	@$(BUILD)/obj/Vsolver_tb +vectors=$(BUILD)/short +drain=400 +gap=0 | tee $(BUILD)/slow_drain.log | grep -v '^-'
	@tail -n 5 $(BUILD)/slow_drain.log | grep -q '^BENCH PASS'

vectors:
	@for case in $(CASES); do python3 gen_tiles.py --case $$case --seed $(SEED) --out $(BUILD)/$$case || exit 1; done

$(BUILD)/obj/Vsolver_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert -j 4 --top-module solver_tb -Mdir $(BUILD)/obj $(MODELS) $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps --top-module dup_solver $(CURDIR)/lint.vlt $(MODELS) $(RTL)

clean:
	rm -rf $(BUILD)
