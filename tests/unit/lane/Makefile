ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane/unit
SEED ?= 1
LANE_RTL ?= $(ROOT)/rtl/dup_lane.sv $(ROOT)/rtl/dup_lane_reciprocal.sv
RTL := $(ROOT)/rtl/dup_pkg.sv $(LANE_RTL)
BENCH := $(CURDIR)/lane_tb.sv

.PHONY: test vectors clean

test: $(BUILD)/obj/Vlane_tb vectors
	$(BUILD)/obj/Vlane_tb +vectors=$(BUILD)/vectors

vectors:
	python3 gen_vectors.py --out $(BUILD)/vectors --seed $(SEED)

$(BUILD)/obj/Vlane_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module lane_tb -Mdir $(BUILD)/obj $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors
