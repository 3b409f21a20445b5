# The change after release 1.1's base layers. rtl/, the model and the tests
# stay as the base was built, and the patches in eco/ are applied to a copy.
ECO_BUILD := $(DUP_BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tests tb

.PHONY: eco-source

INPUTS_eco_source = $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)
eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(STAMPS)/eco_source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; done
	cat $(ECO_PATCHES) | sha256sum > $@

$(STAMPS)/eco_source: $(INPUTS_eco_source)

# bench, floor cases and unit benches on the patched copy
ECO_THREADS ?= 4
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_FLOOR_DIR := $(ECO_SRC)/tests/floor/cases
ECO_BENCH_BUILD := $(ECO_BUILD)/bench
ECO_UNITS_BUILD := $(ECO_BUILD)/units
ECO_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# A floor run is CASE:PLUSARGS, with commas between the plusargs. The locked
# bench knows only its own test names and reads tests/cases/TEST_*.hex below
# its working folder, so each floor run starts in the folder of its case.
ECO_BENCH_PLUSARGS := floor_levels:+test=config floor_order:+test=config floor_status:+test=tof_errors \
	floor_reset_core:+test=reset_core floor_reset_min:+test=reset_min,+seed=7,+verilator+rand+reset+2 \
	floor_held:+test=config
ECO_LOCKED_PLUSARGS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: eco-floor-cases eco-bench eco-bench-base eco-floor-probe eco-units

eco-floor-cases: $(ECO_FLOOR_DIR)/written
$(ECO_FLOOR_DIR)/written: $(ECO_SRC)/applied
	rm -rf $(ECO_FLOOR_DIR)
	mkdir -p $(ECO_FLOOR_DIR)
	python3 $(ECO_SRC)/tests/floor/make_floor_cases.py --out $(ECO_FLOOR_DIR) > $(ECO_FLOOR_DIR)/make_floor_cases.log
	touch $@

# bench build: $(1) folder, $(2) RTL files, $(3) top module if not the
# bench's own, $(4) further files
define ECO_BENCH_BUILD_RULE
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -j $(ECO_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique --top-module $(or $(3),dup_tb) --Mdir $(1)/obj -o bench \
		$(addprefix -v ,$(ECO_SRAM_MODELS)) -v tests/models/sg13g2_slgcp_1.v $(2) tb/dup_tb.sv $(4) \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

$(ECO_BENCH_BUILD)/patched/obj/bench: $(ECO_SRC)/applied tb/dup_tb.sv
	$(call ECO_BENCH_BUILD_RULE,$(ECO_BENCH_BUILD)/patched,$(ECO_RTL))

$(ECO_BENCH_BUILD)/base/obj/bench: $(RTL) tb/dup_tb.sv
	$(call ECO_BENCH_BUILD_RULE,$(ECO_BENCH_BUILD)/base,$(RTL))

# A run passes as sign-off judges it: BENCH PASS as the last line of the
# bench, and no failure, error or crash. $(1) build folder, $(2) runs, $(3) 1
# where every run must fail.
define ECO_BENCH_RUNS
	@mkdir -p $(1)/logs
	@failed=0; \
	for run in $(2); do \
	  case $$run in \
	    floor_*) folder=$(ECO_FLOOR_DIR)/$${run%%:*}; name=$${run%%:*}; plusargs=$${run#*:} ;; \
	    *) folder=$(CURDIR); plusargs=$$run; name=$$(echo $$run | sed 's/^+//; s/,+/_/g; s/+/_/g') ;; \
	  esac; \
	  log=$(1)/logs/$$name.log; \
	  (cd $$folder && timeout 300 $(1)/obj/bench +verilator+seed+1 $$(echo $$plusargs | tr , ' ') +period_ns=6.451) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    result=pass; \
	  else \
	    result=fail; \
	  fi; \
	  if [ "$(3)" = 1 ] && [ $$result = fail ]; then \
	    echo "FAIL $$name as it must on the base RTL: $$(grep -m 1 '^ERROR\|^BENCH FAIL' $$log)"; \
	  elif [ "$(3)" = 1 ]; then \
	    echo "PASS $$name on the base RTL, so it does not test the floor (see $$log)"; failed=1; \
	  elif [ $$result = pass ]; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

eco-bench: $(ECO_BENCH_BUILD)/patched/obj/bench $(ECO_FLOOR_DIR)/written
	$(call ECO_BENCH_RUNS,$(ECO_BENCH_BUILD)/patched,$(ECO_BENCH_PLUSARGS) $(ECO_LOCKED_PLUSARGS),0)

# every floor run must fail on the unpatched RTL
eco-bench-base: $(ECO_BENCH_BUILD)/base/obj/bench $(ECO_FLOOR_DIR)/written
	$(call ECO_BENCH_RUNS,$(ECO_BENCH_BUILD)/base,$(ECO_BENCH_PLUSARGS),1)

# The probe wraps the bench and reads the loader by hierarchical name. It
# passes where a register 4 entry waited at the head of the ToF buffer while
# the loader was stopped, was then taken and changed F, and samples followed
# whose fate the new F decides. ECO_PROBE_CASE=floor_status must fail, since
# its held entries leave F at 0.
ECO_PROBE_CASE ?= floor_held
ECO_PROBE := $(ECO_SRC)/tests/floor/floor_hold_probe.sv

$(ECO_BENCH_BUILD)/probe/obj/bench: $(ECO_SRC)/applied tb/dup_tb.sv
	$(call ECO_BENCH_BUILD_RULE,$(ECO_BENCH_BUILD)/probe,$(ECO_RTL),floor_hold_probe,$(ECO_PROBE))

eco-floor-probe: $(ECO_BENCH_BUILD)/probe/obj/bench $(ECO_FLOOR_DIR)/written
	@log=$(ECO_BENCH_BUILD)/probe/$(ECO_PROBE_CASE).log; \
	plusargs=$$(echo "$(patsubst $(ECO_PROBE_CASE):%,%,$(filter $(ECO_PROBE_CASE):%,$(ECO_BENCH_PLUSARGS)))" | tr , ' '); \
	if [ -z "$$plusargs" ]; then echo "FAIL no floor run named $(ECO_PROBE_CASE)"; exit 1; fi; \
	(cd $(ECO_FLOOR_DIR)/$(ECO_PROBE_CASE) && timeout 300 $(ECO_BENCH_BUILD)/probe/obj/bench +verilator+seed+1 $$plusargs +period_ns=6.451) > $$log 2>&1; \
	status=$$?; \
	grep '^probe\|^PROBE\|^BENCH' $$log; \
	if [ $$status -eq 0 ] && grep -q '^PROBE PASS' $$log && grep -q '^BENCH PASS' $$log; then \
	  echo "PASS probe on $(ECO_PROBE_CASE)"; \
	else \
	  echo "FAIL probe on $(ECO_PROBE_CASE) (see $$log)"; exit 1; \
	fi

ECO_INFRA_BENCHES := fab_framing_tb async_fifo_tb stream_reset_tb drain_tb

eco-units: $(ECO_SRC)/applied
	@mkdir -p $(ECO_UNITS_BUILD)
	@failed=0; \
	if python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py > $(ECO_UNITS_BUILD)/model.log 2>&1; then \
	  echo "PASS model tests: $$(tail -n 1 $(ECO_UNITS_BUILD)/model.log)"; \
	else \
	  echo "FAIL model tests (see $(ECO_UNITS_BUILD)/model.log)"; failed=1; \
	fi; \
	sh $(ECO_SRC)/tests/unit/loader/run.sh $(ECO_UNITS_BUILD)/loader || failed=1; \
	for bench in $(ECO_INFRA_BENCHES); do \
	  if $(MAKE) --no-print-directory -C $(ECO_SRC)/tests/unit/infra BUILD=$(ECO_UNITS_BUILD)/infra $$bench \
	      > $(ECO_UNITS_BUILD)/$$bench.log 2>&1; then \
	    echo "PASS $$bench"; \
	  else \
	    echo "FAIL $$bench (see $(ECO_UNITS_BUILD)/$$bench.log)"; failed=1; \
	  fi; \
	done; \
	python3 $(ECO_SRC)/tests/unit/infra/broken_copies.py --build $(ECO_UNITS_BUILD)/broken --only register \
	  > $(ECO_UNITS_BUILD)/broken.log 2>&1; \
	status=$$?; \
	sed 's/^/  /' $(ECO_UNITS_BUILD)/broken.log; \
	if [ $$status -eq 0 ]; then echo "PASS broken copies of the register decode"; \
	else echo "FAIL broken copies of the register decode"; failed=1; fi; \
	exit $$failed
