# The confidence floor's runs: the floor cases, which the locked bench does not
# send, on the RTL and on the routed netlist, and the probe of a held entry.
FLOOR_BUILD := $(DUP_BUILD)/floor
FLOOR_CASES := $(FLOOR_BUILD)/cases
FLOOR_THREADS ?= 4
FLOOR_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# A floor run is CASE:PLUSARGS, with commas between the plusargs. The locked
# bench knows only its own test names and reads tests/cases/TEST_*.hex below
# its working folder, so each floor run starts in the folder of its case.
FLOOR_RUNS := floor_levels:+test=config floor_order:+test=config floor_status:+test=tof_errors \
	floor_reset_core:+test=reset_core floor_reset_min:+test=reset_min,+seed=7,+verilator+rand+reset+2 \
	floor_held:+test=config

.PHONY: floor-cases floor-bench floor-probe floor-netlist

INPUTS_floor_cases = tests/floor/make_floor_cases.py tests/cases/make_cases.py model/dup_model.py
floor-cases: $(FLOOR_CASES)/written
$(FLOOR_CASES)/written: $(STAMPS)/floor_cases
	rm -rf $(FLOOR_CASES)
	mkdir -p $(FLOOR_CASES)
	python3 tests/floor/make_floor_cases.py --out $(FLOOR_CASES) > $(FLOOR_CASES)/make_floor_cases.log
	touch $@

$(STAMPS)/floor_cases: $(INPUTS_floor_cases)

# bench build: $(1) folder, $(2) top module if not the bench's own, $(3) further files
define FLOOR_BENCH_BUILD
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -j $(FLOOR_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique --top-module $(or $(2),dup_tb) --Mdir $(1)/obj -o bench \
		$(addprefix -v ,$(FLOOR_SRAM_MODELS)) -v tests/models/sg13g2_slgcp_1.v $(RTL) tb/dup_tb.sv $(3) \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

$(FLOOR_BUILD)/rtl/obj/bench: $(RTL) tb/dup_tb.sv
	$(call FLOOR_BENCH_BUILD,$(FLOOR_BUILD)/rtl)

# A run passes as sign-off judges a bench run: BENCH PASS as the last line,
# and no failure, error or crash.
floor-bench: $(FLOOR_BUILD)/rtl/obj/bench $(FLOOR_CASES)/written
	@mkdir -p $(FLOOR_BUILD)/rtl/logs
	@failed=0; \
	for run in $(FLOOR_RUNS); do \
	  name=$${run%%:*}; log=$(FLOOR_BUILD)/rtl/logs/$$name.log; \
	  (cd $(FLOOR_CASES)/$$name && timeout 300 $(FLOOR_BUILD)/rtl/obj/bench +verilator+seed+1 \
	    $$(echo $${run#*:} | tr , ' ') +period_ns=6.451) > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The probe wraps the bench and reads the loader by hierarchical name. It
# passes where a register 4 entry waited at the head of the ToF buffer while
# the loader was stopped, was then taken and changed F, and samples followed
# whose fate the new F decides. FLOOR_PROBE_CASE=floor_status must fail, since
# its held entries leave F at 0.
FLOOR_PROBE_CASE ?= floor_held

$(FLOOR_BUILD)/probe/obj/bench: $(RTL) tb/dup_tb.sv tests/floor/floor_hold_probe.sv
	$(call FLOOR_BENCH_BUILD,$(FLOOR_BUILD)/probe,floor_hold_probe,tests/floor/floor_hold_probe.sv)

floor-probe: $(FLOOR_BUILD)/probe/obj/bench $(FLOOR_CASES)/written
	@log=$(FLOOR_BUILD)/probe/$(FLOOR_PROBE_CASE).log; \
	plusargs=$$(echo "$(patsubst $(FLOOR_PROBE_CASE):%,%,$(filter $(FLOOR_PROBE_CASE):%,$(FLOOR_RUNS)))" | tr , ' '); \
	if [ -z "$$plusargs" ]; then echo "FAIL no floor run named $(FLOOR_PROBE_CASE)"; exit 1; fi; \
	(cd $(FLOOR_CASES)/$(FLOOR_PROBE_CASE) && timeout 300 $(FLOOR_BUILD)/probe/obj/bench +verilator+seed+1 $$plusargs \
	  +period_ns=6.451) > $$log 2>&1; \
	status=$$?; \
	grep '^probe\|^PROBE\|^BENCH' $$log; \
	if [ $$status -eq 0 ] && grep -q '^PROBE PASS' $$log && grep -q '^BENCH PASS' $$log; then \
	  echo "PASS probe on $(FLOOR_PROBE_CASE)"; \
	else \
	  echo "FAIL probe on $(FLOOR_PROBE_CASE) (see $$log)"; exit 1; \
	fi

# the floor runs on the routed netlist, in four states with the kit's cell models
FLOOR_CHECKS := $(FLOOR_BUILD)/netlist

floor-netlist: $(LAYOUT_ROUTED) $(FLOOR_CASES)/written
	$(MAKE) --no-print-directory checks-layout CHECK_DEF=$(LAYOUT_ROUTED) CHECK_SPEF= CHECKS_BUILD=$(FLOOR_CHECKS)
	@failed=0; \
	for run in $(FLOOR_RUNS); do \
	  name=$${run%%:*}; log=$(FLOOR_CHECKS)/$$name.log; \
	  (cd $(FLOOR_CASES)/$$name && $(GATE_SIM) $(call GATE_SIM_LIBRARY,$(CELL_MODELS)) $(call GATE_SIM_TOP,dup_tb) \
	    $(FLOOR_CHECKS)/netlist.v $(CURDIR)/tb/dup_tb.sv $$(echo $${run#*:} | tr , ' ')) > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$name on the routed netlist"; \
	  else echo "FAIL $$name on the routed netlist (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed
