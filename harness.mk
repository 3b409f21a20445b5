SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
HARNESS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ifndef LAYOUT_EXE
include tools/flow.mk
endif
DUP_BUILD ?= $(CURDIR)/build/dup
VIEWS ?= $(DUP_BUILD)/views

# the abstract and timing models under test, as make views writes them, and
# the limits that give the port budgets
HARNESS_LEF = $(VIEWS)/dup.lef
HARNESS_SLOW_MODEL = $(VIEWS)/dup_slow_1p08V_125C.lib
HARNESS_FAST_MODEL = $(VIEWS)/dup_fast_1p32V_m40C.lib
HARNESS_LIMITS = signoff/dup.limits.toml
HARNESS_BUILD = $(DUP_BUILD)/harness
HARNESS_THREADS = 4

# TopMetal2 straps of the harness grid, in microns
HARNESS_TM2_WIDTH = 10
HARNESS_TM2_SPACING = 10
HARNESS_TM2_PITCH = 200

HARNESS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HARNESS_ENV = HARNESS_LEF=$(abspath $(HARNESS_LEF)) HARNESS_SLOW_MODEL=$(abspath $(HARNESS_SLOW_MODEL)) \
	HARNESS_FAST_MODEL=$(abspath $(HARNESS_FAST_MODEL)) HARNESS_OUT=$(HARNESS_BUILD) \
	HARNESS_TECH_LEF=$(HARNESS_PLATFORM)/lef/sg13g2_tech.lef HARNESS_CELL_LEF=$(HARNESS_PLATFORM)/lef/sg13g2_stdcell.lef \
	HARNESS_SLOW_CELL_LIB=$(HARNESS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	HARNESS_FAST_CELL_LIB=$(HARNESS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	HARNESS_RC=$(LAYER_PARASITICS_FILE) PLATFORM_DIR=$(HARNESS_PLATFORM) RCX_RULES=$(HARNESS_PLATFORM)/rcx_patterns.rules \
	HARNESS_TRACKS=flow/tracks.tcl HARNESS_SDC=harness/harness.sdc HARNESS_NETLIST=$(HARNESS_BUILD)/harness.v \
	HARNESS_PORTS=$(HARNESS_BUILD)/ports.tcl HARNESS_BUDGETS=$(HARNESS_BUILD)/budgets.tcl \
	HARNESS_TM2_WIDTH=$(HARNESS_TM2_WIDTH) HARNESS_TM2_SPACING=$(HARNESS_TM2_SPACING) HARNESS_TM2_PITCH=$(HARNESS_TM2_PITCH)

# Each step's findings go to the harness log. A step that fails ends the run
# with the end of its own log.
HARNESS_STEP = step() { name=$$1; shift; log=$(HARNESS_BUILD)/$$name.log; start=$$SECONDS; \
	"$$@" > $$log 2>&1; status=$$?; grep '^harness:' $$log | tee -a $(HARNESS_BUILD)/harness.log; \
	echo "harness: $$name took $$((SECONDS - start)) s" | tee -a $(HARNESS_BUILD)/harness.log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; echo "harness: FAIL $$name exited with $$status, see $$log" \
		| tee -a $(HARNESS_BUILD)/harness.log; exit 1; fi; }; step

.PHONY: harness harness-selftest

harness: private THREADS = $(HARNESS_THREADS)
harness: $(HARNESS_LEF) $(HARNESS_SLOW_MODEL) $(HARNESS_FAST_MODEL)
	@rm -rf $(HARNESS_BUILD); mkdir -p $(HARNESS_BUILD)
	@$(HARNESS_STEP) budgets python3 harness/budgets.py $(HARNESS_LIMITS) --out $(HARNESS_BUILD)/budgets.tcl
	@$(HARNESS_STEP) netlist env $(HARNESS_ENV) HARNESS_CELL_LIB=$(HARNESS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		HARNESS_MODEL=$(abspath $(HARNESS_SLOW_MODEL)) $(LAYOUT) harness/netlist.tcl
	@$(HARNESS_STEP) layout env $(HARNESS_ENV) $(LAYOUT) harness/layout.tcl
	@$(HARNESS_STEP) setup env $(HARNESS_ENV) HARNESS_CORNER=slow $(LAYOUT) harness/timing.tcl
	@$(HARNESS_STEP) hold env $(HARNESS_ENV) HARNESS_CORNER=fast $(LAYOUT) harness/timing.tcl

# Each check of the harness must fail on a spoiled abstract, grid or budget,
# with its message.
HARNESS_SELFTEST = $(HARNESS_BUILD)_selftest

harness-selftest: $(HARNESS_LEF) $(HARNESS_SLOW_MODEL) $(HARNESS_FAST_MODEL)
	@rm -rf $(HARNESS_SELFTEST); mkdir -p $(HARNESS_SELFTEST)
	@status=0; \
	expect() { name=$$1; message=$$2; shift 2; log=$(HARNESS_SELFTEST)/$$name.log; \
		if $(MAKE) --no-print-directory -f $(HARNESS_MAKEFILE) harness HARNESS_BUILD=$(HARNESS_SELFTEST)/$$name "$$@" \
			> $$log 2>&1; then echo "FAIL $$name: the harness passed"; status=1; \
		elif grep -qF -- "$$message" $$log; then echo "PASS $$name: $$(grep -m1 -F -- "$$message" $$log)"; \
		else echo "FAIL $$name: no '$$message' in $$log"; status=1; fi; }; \
	spoil() { python3 harness/spoil.py $(HARNESS_LEF) --out $(HARNESS_SELFTEST)/$$1.lef "$${@:2}"; }; \
	spoil pin_side --side guide_tvalid; \
	spoil pin_buried --bury guide_tvalid; \
	spoil supply_buried --bury VDD; \
	spoil pins_shorted --onto depth_tvalid depth_tlast; \
	sed '0,/^input_ns = \[0.0, 4.0\]/s//input_ns = [0.0, 0.5]/' $(HARNESS_LIMITS) > $(HARNESS_SELFTEST)/budget_harness.toml; \
	sed '0,/^input_ns = \[0.0, 4.0\]/s//input_ns = [0.0, 9.0]/' $(HARNESS_LIMITS) > $(HARNESS_SELFTEST)/budget_block.toml; \
	expect pin_side "harness: FAIL pin guide_tvalid touches the east edge, not the west edge" \
		HARNESS_LEF=$(HARNESS_SELFTEST)/pin_side.lef; \
	expect pin_buried "harness: FAIL pin guide_tvalid lies under the Metal3 obstruction" \
		HARNESS_LEF=$(HARNESS_SELFTEST)/pin_buried.lef; \
	expect supply_buried "harness: FAIL supply pin VDD lies under the TopMetal1 obstruction" \
		HARNESS_LEF=$(HARNESS_SELFTEST)/supply_buried.lef; \
	expect pins_shorted "harness: FAIL routing violations:" HARNESS_LEF=$(HARNESS_SELFTEST)/pins_shorted.lef; \
	expect grid_spacing "harness: FAIL TM2.bR" HARNESS_TM2_SPACING=3; \
	expect budget_harness "input budget of 0.500 ns missed by" HARNESS_LIMITS=$(HARNESS_SELFTEST)/budget_harness.toml; \
	expect budget_block "input budget of 9.000 ns leaves the block's model" \
		HARNESS_LIMITS=$(HARNESS_SELFTEST)/budget_block.toml; \
	exit $$status
