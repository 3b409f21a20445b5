# The confidence floor on the routed base, in metal alone. The patched RTL is
# synthesised in full as the reference of the change, the change's own logic
# is synthesised from the kinds of spare cells, and eco/plan_floor.py maps it
# onto the nearest spares. The layout stage then connects them and routes the
# touched nets as a flow variant of its own, whose final stage and GDS are the
# flow's. Like the base, each stage is redone when its inputs' content changes.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dup/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco
SPARE_KINDS := $(sort $(shell sed -n '/^export SPARE_CELLS/,/[^\\]$$/p' flow/config.mk | grep -o 'sg13g2_[a-z0-9_]*'))
STDCELL_SLOW_LIB = $(firstword $(SLOW_LIBS))

.PHONY: eco-synth eco-plan eco-layout eco-gds

# the patched RTL, the change's reference
INPUTS_eco_synth = $(ECO_SRC)/applied constraints/func.sdc constraints/common.sdc tools/synth.tcl tools/flow.mk
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(STAMPS)/eco_synth
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIZE) $(ECO_BUILD)/synth constraints/func.sdc $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1
	cp $(ECO_BUILD)/synth/synth.v $@

# the change's logic in spare kinds
INPUTS_eco_delta = eco/floor_delta.sv eco/floor_delta.sdc flow/config.mk tools/flow.mk
$(ECO_BUILD)/delta.v: $(STAMPS)/eco_delta
	mkdir -p $(ECO_BUILD)
	$(call SYNTHESIZE_SPARE_KINDS,$(STDCELL_SLOW_LIB),$(SPARE_KINDS) sg13g2_tiehi sg13g2_tielo,floor_delta,$@,eco/floor_delta.sdc,eco/floor_delta.sv) \
		> $(ECO_BUILD)/delta.log 2>&1

# the base's connections and the plan
INPUTS_eco_connections = $(DUP_BUILD)/final.def eco/dump_netlist.tcl
$(ECO_BUILD)/base.conn: $(STAMPS)/eco_connections
	mkdir -p $(ECO_BUILD)
	ECO_DB=$(RESULTS)/6_final.odb ECO_NETLIST_OUT=$@ $(LAYOUT) eco/dump_netlist.tcl > $(ECO_BUILD)/dump.log 2>&1

INPUTS_eco_plan = $(ECO_BUILD)/delta.v $(ECO_BUILD)/base.conn eco/plan_floor.py
eco-plan: $(ECO_BUILD)/plan.tcl
$(ECO_BUILD)/plan.tcl: $(STAMPS)/eco_plan
	python3 eco/plan_floor.py --netlist $(ECO_BUILD)/base.conn --liberty $(STDCELL_SLOW_LIB) --delta $(ECO_BUILD)/delta.v \
		--tcl $@.new --report $(ECO_BUILD)/plan.txt | tee $(ECO_BUILD)/plan.log
	grep -q '^plan: PASS' $(ECO_BUILD)/plan.log
	mv $@.new $@

# connections and routing on a copy of the base's final database, and the
# hold margin (ns, fast corner, estimated wires) that the registers' inputs keep
ECO_HOLD_MARGIN = 0.07
INPUTS_eco_layout = $(ECO_BUILD)/plan.tcl eco/floor.tcl $(DUP_BUILD)/final.def flow/config.mk eco_layout.mk
eco-layout: $(ECO_BUILD)/final.def
$(ECO_BUILD)/final.def: $(STAMPS)/eco_layout
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	for copy in eco_start 6_1_fill 6_final; do cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/$$copy.sdc; done
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/floor.tcl ECO_PLAN=$(ECO_BUILD)/plan.tcl RUN_LOG_NAME_STEM=eco_floor \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		> $(ECO_BUILD)/floor.log 2>&1
	grep -E '^eco: ' $(ECO_BUILD)/floor.log
	$(ECO_FLOW) do-6_report > $(ECO_BUILD)/report.log 2>&1
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.def $@

eco-gds: $(ECO_BUILD)/dup.gds
$(ECO_BUILD)/dup.gds: $(ECO_BUILD)/final.def
	$(ECO_FLOW) do-gds > $(ECO_BUILD)/gds.log 2>&1
	python3 scripts/check_top_metal.py $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.gds $@

$(foreach stage,eco_synth eco_delta eco_connections eco_plan eco_layout,$(eval $(STAMPS)/$(stage): $$(INPUTS_$(stage))))

# the floor runs on the change's routed netlist, in four states with the
# kit's cell models, each from the folder of its case as on the RTL
ECO_CHECKS = $(ECO_BUILD)/checks

.PHONY: eco-bench-netlist
eco-bench-netlist: $(ECO_BUILD)/final.def $(ECO_FLOOR_DIR)/written
	$(MAKE) --no-print-directory checks-layout CHECK_DEF=$(ECO_BUILD)/final.def CHECK_SPEF= CHECKS_BUILD=$(ECO_CHECKS)
	@failed=0; \
	for run in $(ECO_BENCH_PLUSARGS); do \
	  name=$${run%%:*}; log=$(ECO_CHECKS)/$$name.log; \
	  (cd $(ECO_FLOOR_DIR)/$$name && $(GATE_SIM) $(call GATE_SIM_LIBRARY,$(CELL_MODELS)) $(call GATE_SIM_TOP,dup_tb) \
	    $(ECO_CHECKS)/netlist.v $(CURDIR)/tb/dup_tb.sv $$(echo $${run#*:} | tr , ' ')) > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$name on the routed netlist"; \
	  else echo "FAIL $$name on the routed netlist (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed
