include tools/sim.mk

CHECKS_BUILD ?= $(CURDIR)/build/checks

# The latest layout of the flow, the placed one until a routed one exists,
# chosen once so that a flow run during the checks cannot change the choice.
ifndef CHECK_DEF
CHECK_DEF := $(lastword $(DUP_BUILD)/place.def $(wildcard $(DUP_BUILD)/cts.def $(DUP_BUILD)/route.def $(DUP_BUILD)/final.def))
endif
ifndef CHECK_SPEF
CHECK_SPEF := $(if $(filter %/final.def,$(CHECK_DEF)),$(wildcard $(LAYOUT_RESULTS)/6_final.spef))
endif
CHECK_NETLIST ?= $(CHECKS_BUILD)/netlist.v

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_udp.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

FAB_SCAN_CHAINS = $(shell sed -n 's/^set fab_scan_chains \([0-9]*\).*/\1/p' constraints/common.sdc)
SCAN_CHAIN_LIMIT = 500
IDLE_POWER_LIMIT_PCT = 15

.PHONY: scan-shift idle-power checks-layout

# The layout is copied before its netlist is written, so that a flow run in
# between cannot give the simulation and the power analysis two different layouts.
checks-layout: $(CHECK_DEF)
	mkdir -p $(CHECKS_BUILD)
	cp $(CHECK_DEF) $(CHECKS_BUILD)/layout.def
	$(if $(CHECK_SPEF),cp $(CHECK_SPEF) $(CHECKS_BUILD)/layout.spef,rm -f $(CHECKS_BUILD)/layout.spef)
	DEF_IN=$(CHECKS_BUILD)/layout.def NETLIST_OUT=$(CHECKS_BUILD)/netlist.v \
		openroad -exit -no_splash -threads 4 tests/scan/netlist.tcl > $(CHECKS_BUILD)/netlist.log 2>&1
	@echo "checks: netlist of $(CHECK_DEF)$(if $(CHECK_SPEF), with $(CHECK_SPEF))"

# scan shift through every chain
scan-shift: checks-layout
	@status=0; \
	python3 tests/scan/trace_chains.py $(CHECK_NETLIST) $(addprefix --lef ,$(LEFS)) --fab-chains $(FAB_SCAN_CHAINS) \
		--limit $(SCAN_CHAIN_LIMIT) --out $(CHECKS_BUILD)/chains.txt > $(CHECKS_BUILD)/chains.log 2>&1 || status=1; \
	grep -v '^scan: chain ' $(CHECKS_BUILD)/chains.log; \
	start=$$(date +%s); \
	$(GATE_SIM) $(call GATE_SIM_LIBRARY,$(CELL_MODELS)) $(call GATE_SIM_TOP,scan_shift_tb) \
		$(CHECK_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(CHECKS_BUILD)/chains.txt +limit=$(SCAN_CHAIN_LIMIT) \
		> $(CHECKS_BUILD)/scan_shift.log 2>&1 || status=1; \
	grep 'SCAN' $(CHECKS_BUILD)/scan_shift.log; \
	grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan_shift.log || status=1; \
	echo "scan: shift simulation took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# idle and full-load power from the workload on the netlist. The registers
# start at random, as a chip powers up: the spare flip-flops are clocked only
# in scan shift and would otherwise stay unknown through the whole window.
WORKLOAD_SIM = $(GATE_SIM) $(call GATE_SIM_RANDOM_START,1) $(call GATE_SIM_LIBRARY,$(CELL_MODELS)) $(call GATE_SIM_TOP,power_tb) \
	$(CHECK_NETLIST) tb/dup_tb.sv tests/power/power_tb.sv +test=workload
POWER_ANALYSIS = openroad -exit -no_splash -threads 2 tests/power/power.tcl

idle-power: checks-layout
	python3 tests/power/idle_power.py --simulate "$(WORKLOAD_SIM)" \
		--activity "$(call GATE_SIM_ACTIVITY,{saif},power_tb.bench.dut,{from_ps})" \
		--power "$(POWER_ANALYSIS)" --def $(CHECKS_BUILD)/layout.def --spef "$(if $(CHECK_SPEF),$(CHECKS_BUILD)/layout.spef)" \
		--netlist $(CHECK_NETLIST) $(addprefix --lef ,$(LEFS)) --design dup \
		--limit-pct $(IDLE_POWER_LIMIT_PCT) --out $(CHECKS_BUILD)/power

# The kit's antenna deck counts a gate as protected once any diode joins its
# net, even one that only a higher metal reaches. The strict deck is derived
# from it at run time: a diode counts only on the layers that already join it
# to the gate.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD = $(CHECKS_BUILD)/antenna

.PHONY: antenna-strict
antenna-strict: $(LAYOUT_BUILD)/dup.gds
	mkdir -p $(ANTENNA_BUILD)
	cp $< $(ANTENNA_BUILD)/dup.gds
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_BUILD)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_BUILD)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_BUILD)/strict.drc
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(ANTENNA_BUILD)/dup.gds -rd topcell=dup \
		-rd report=$(ANTENNA_BUILD)/antenna.lyrdb > $(ANTENNA_BUILD)/antenna.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_BUILD)/antenna.lyrdb

# Static IR drop with the chip's TopMetal2 straps across the block, fed only at
# their ends on the block edge, against the feed at every TopMetal1 strap that
# sign-off assumes. The straps are added to the database in memory. The
# activity is the full-load window that make idle-power records, which must
# come from the same layout.
IR_DB ?= $(LAYOUT_RESULTS)/6_final.odb
IR_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
IR_SAIF ?= $(CHECKS_BUILD)/power/full.saif
IR_STRAP_PITCH ?= 500
IR_STRAP_WIDTH ?= 30
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/dup.limits.toml)
IR_BUILD = $(CHECKS_BUILD)/ir

.PHONY: ir-chip-feed
ir-chip-feed:
	@test -s $(IR_SAIF) || { echo "ir: no workload activity in $(IR_SAIF), from make idle-power"; exit 1; }
	@test -n "$(IR_LIMIT_PCT)" || { echo "ir: signoff/dup.limits.toml gives no ir_drop_pct"; exit 1; }
	@mkdir -p $(IR_BUILD)
	@status=0; \
	IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) IR_SAIF=$(IR_SAIF) IR_SCOPE=dup IR_SDC=constraints/func.sdc \
		IR_LIBERTY="$(SLOW_LIBS)" IR_SUPPLY_V=1.08 IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
		IR_STRAP_PITCH=$(IR_STRAP_PITCH) IR_STRAP_WIDTH=$(IR_STRAP_WIDTH) IR_OUT=$(IR_BUILD) \
		$(LAYOUT) scripts/ir_chip_feed.tcl > $(IR_BUILD)/ir.log 2>&1 || status=1; \
	grep -E '^(ir: |IR |Error)' $(IR_BUILD)/ir.log; \
	grep -q '^IR ' $(IR_BUILD)/ir.log || status=1; \
	exit $$status
