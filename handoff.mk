include tools/views.mk

VIEWS := $(DUP_BUILD)/views
VIEW_WORK := $(DUP_BUILD)/views_work
VIEW_DATABASE = $(LAYOUT_RESULTS)/6_final.odb
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/,dup.gds dup.lef dup.v $(foreach corner,$(VIEW_CORNERS),dup_$(corner).lib dup_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),dup_$(mode).sdc))

TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
LIBERTY_slow_1p08V_125C = $(SLOW_LIBS)
LIBERTY_fast_1p32V_m40C = $(FAST_LIBS)

# a session's findings are printed, and its log's end when it fails
VIEW_SESSION = run() { log=$$1; shift; "$$@" > $$log 2>&1 || { tail -20 $$log; echo "views: failed, see $$log"; exit 1; }; \
	grep -E '^(abstract|liberty|netlist|constraints|parasitics):' $$log || true; }; run

.PHONY: view-files views views-commit views-selftest signoff

# the files alone, for make signoff, which must have them before its comparison
view-files: $(VIEW_FILES)

$(VIEWS)/dup.gds: $(LAYOUT_BUILD)/dup.gds
	mkdir -p $(VIEWS)
	cp $< $@

# The abstract and the timing models are committed, so the first line that
# names the writing tool's build gives way to a note on how they are made.
VIEW_NOTE = written by make views from the final layout, do not edit

$(VIEWS)/dup.lef $(VIEWS)/dup.v &: $(LAYOUT_BUILD)/final.def flow/views/abstract.tcl
	mkdir -p $(VIEWS) $(VIEW_WORK)
	@$(VIEW_SESSION) $(VIEW_WORK)/abstract.log env VIEW_DATABASE=$(VIEW_DATABASE) VIEW_LEF=$(VIEW_WORK)/dup.lef \
		VIEW_NETLIST=$(VIEWS)/dup.v $(VIEW_LAYOUT) flow/views/abstract.tcl
	{ echo "# $(VIEW_NOTE)"; $(VIEW_HEADER) $(VIEW_WORK)/dup.lef; } > $(VIEWS)/dup.lef

# The kit's pattern rules, which the flow extracts with, hold one RC model, so
# every corner gets the flow's own extraction. The kit's other rule sets were
# not taken, because its nominal and max rules read 2.6 and 2.8 times the
# total capacitance of the pattern rules on this layout.
$(VIEWS)/dup_%.spef: $(LAYOUT_BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(LAYOUT_RESULTS)/6_final.spef $@

# Each mode's constraints with the sourced files and the port reference pins
# resolved, written against the slow corner.
$(VIEWS)/dup_%.sdc: constraints/%.sdc constraints/common.sdc flow/views/constraints.tcl $(VIEWS)/dup_slow_1p08V_125C.spef
	mkdir -p $(VIEW_WORK)
	@$(VIEW_SESSION) $(VIEW_WORK)/constraints_$*.log env VIEW_LIBERTY="$(SLOW_LIBS)" VIEW_DATABASE=$(VIEW_DATABASE) \
		VIEW_PARASITICS=$(VIEWS)/dup_slow_1p08V_125C.spef VIEW_SDC_IN=constraints/$*.sdc VIEW_SDC_OUT=$@ \
		$(VIEW_LAYOUT) flow/views/constraints.tcl

# The timing models leave the input drivers to the integrating level, since
# a driving cell in the constraints would be counted into every arc.
$(VIEW_WORK)/model.sdc: $(VIEWS)/dup_func.sdc
	grep -v '^set_driving_cell' $< > $@

# one session a corner, so that no model takes delays from another corner
$(VIEWS)/dup_%.lib: $(VIEWS)/dup_%.spef $(VIEW_WORK)/model.sdc flow/views/timing_model.tcl
	@$(VIEW_SESSION) $(VIEW_WORK)/model_$*.log env VIEW_LIBERTY="$(LIBERTY_$*)" VIEW_DATABASE=$(VIEW_DATABASE) \
		VIEW_PARASITICS=$(VIEWS)/dup_$*.spef VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_LIBRARY=dup_$* \
		VIEW_MODEL=$(VIEW_WORK)/dup_$*.lib $(VIEW_LAYOUT) flow/views/timing_model.tcl
	@grep -E '^worst slack' $(VIEW_WORK)/model_$*.log | sed 's/^/$*: /'
	{ echo "/* $(VIEW_NOTE) */"; $(VIEW_HEADER) $(VIEW_WORK)/dup_$*.lib; } > $@

define check_netlist
@$(VIEW_SESSION) $(VIEW_WORK)/check_netlist_$(1).log env VIEW_LEFS="$(TECH_LEF) $(LEFS)" VIEW_LIBERTY="$(LIBERTY_$(1))" \
	VIEW_NETLIST=$(VIEWS)/dup.v VIEW_MODES="$(2)" VIEW_PARASITICS=$(VIEWS)/dup_$(1).spef \
	openroad -exit -no_splash -threads $(VIEW_THREADS) flow/views/check_netlist.tcl
endef

# checks of the written files, each seen to fail on the bad copies of views-selftest
CHECK_VIEW_GDS = python3 scripts/check_top_metal.py
CHECK_VIEW_LEF = python3 scripts/check_view_lef.py --gds $(VIEWS)/dup.gds --netlist $(VIEWS)/dup.v
CHECK_VIEW_LIBERTY = python3 scripts/check_view_liberty.py --netlist $(VIEWS)/dup.v --fab-chains $(FAB_SCAN_CHAINS) \
	--config signoff/dup.layout.toml
CHECK_VIEW_NETLIST = python3 scripts/check_view_netlist.py $(addprefix --lef ,$(LEFS))
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dup_$(corner).lib)

# Every view is read back: the GDS, abstract, models and netlist by the checks
# above, then in fresh OpenROAD sessions the abstract and both models for their
# pins and arcs, and the netlist with each corner's parasitics and, at the slow
# corner, each mode's constraints.
views: $(VIEW_FILES) flow/views/check_abstract.tcl flow/views/check_netlist.tcl scripts/view_files.py \
	scripts/check_view_lef.py scripts/check_view_liberty.py scripts/check_view_netlist.py scripts/check_top_metal.py
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@$(CHECK_VIEW_GDS) $(VIEWS)/dup.gds
	@$(CHECK_VIEW_LEF) $(VIEWS)/dup.lef
	@$(CHECK_VIEW_LIBERTY) $(VIEW_MODELS)
	@$(CHECK_VIEW_NETLIST) $(VIEWS)/dup.v
	@$(VIEW_SESSION) $(VIEW_WORK)/check_abstract.log env VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS)/dup.lef \
		VIEW_MODELS="$(VIEW_MODELS)" \
		openroad -exit -no_splash -threads $(VIEW_THREADS) flow/views/check_abstract.tcl
	$(call check_netlist,slow_1p08V_125C,$(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS)/dup_$(mode).sdc))
	$(call check_netlist,fast_1p32V_m40C,)
	@status=0; for log in $(VIEW_WORK)/check_*.log; do \
		if grep -qE '^\[(WARNING|ERROR)' $$log; then echo "views: warnings in $$log"; status=1; fi; \
	done; exit $$status
	@ls -l $(VIEW_FILES)

# The abstract and the timing models are committed in views/, where sign-off
# compares them with the ones just built. This copies the checked build there.
COMMITTED_VIEWS = views/dup.lef $(foreach corner,$(VIEW_CORNERS),views/dup_$(corner).lib)

views-commit: views
	mkdir -p views
	cp $(VIEWS)/dup.lef $(VIEW_MODELS) views/
	@git status --short $(COMMITTED_VIEWS)

# Each check of the written views must fail on a spoiled copy, with its message.
VIEW_SELFTEST = $(VIEW_WORK)/selftest

views-selftest: $(VIEW_FILES)
	@rm -rf $(VIEW_SELFTEST); mkdir -p $(VIEW_SELFTEST)
	@status=0; \
	expect() { name=$$1; message=$$2; shift 2; log=$(VIEW_SELFTEST)/$$name.log; \
		if "$$@" > $$log 2>&1; then echo "FAIL $$name: the check passed"; status=1; \
		elif grep -qF -- "$$message" $$log; then echo "PASS $$name: $$(grep -m1 -F -- "$$message" $$log)"; \
		else echo "FAIL $$name: no '$$message' in $$log"; status=1; fi; }; \
	cd $(VIEW_SELFTEST); \
	awk '/^  PIN tof_tlast$$/ {skip = 1} !skip; /^  END tof_tlast$$/ {skip = 0}' $(VIEWS)/dup.lef > pin_removed.lef; \
	sed '/^  PIN depth_tvalid$$/,/^  END depth_tvalid$$/s/LAYER Metal3/LAYER Metal4/' $(VIEWS)/dup.lef > pin_layer.lef; \
	sed -E 's/\b(guide_tvalid|depth_tready)$$/&_swapped/; s/guide_tvalid_swapped/depth_tready/; s/depth_tready_swapped/guide_tvalid/' \
		$(VIEWS)/dup.lef > pins_swapped.lef; \
	sed -E 's/^( *SIZE )[0-9.]+/\13500.00/' $(VIEWS)/dup.lef > size.lef; \
	sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;' $(VIEWS)/dup.lef > top_metal.lef; \
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); cell = layout.create_cell("dup"); \
		cell.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[1])' top_metal.gds; \
	sed '/^    pin("depth_tvalid")/,/^    }/s/"fab_clk"/"core_clk"/' $(word 1,$(VIEW_MODELS)) > clock.lib; \
	sed 's/^    pin("guide_tlast")/    pin("guide_tlost")/' $(word 1,$(VIEW_MODELS)) > pin_renamed.lib; \
	sed -E 's/^( *nom_voltage : )[0-9.]+/\11.08/' $(word 2,$(VIEW_MODELS)) > corner.lib; \
	sed '0,/^ sg13g2_antennanp /s//sg13g2_antennanq /' $(VIEWS)/dup.v > master.v; \
	sed '0,/^ sg13g2_antennanp \(\S*\) (.A(/s//sg13g2_antennanp \1 (.Z(/' $(VIEWS)/dup.v > master_pin.v; \
	sed 's/{depth_\*}\] Metal3 east/{depth_*}] Metal3 west/' $(CURDIR)/flow/pins.tcl > pins_west.tcl; \
	sed 's/spread \$$block \$$control /spread $$block [lsort $$control] /' $(CURDIR)/flow/pins.tcl > pins_unread.tcl; \
	awk '/^  PIN depth_tvalid$$/ {pin = 1} pin && /^ *RECT / {rect = $$0; pin = 0} \
		/^END dup$$/ {print "  OBS"; print "    LAYER Metal3 ;"; print rect; print "  END"} {print}' $(VIEWS)/dup.lef > obstruction_pin.lef; \
	awk '/^  PIN VDD$$/ {pin = 1} pin && /^ *RECT / {rect = $$0; pin = 0} \
		/^END dup$$/ {print "  OBS"; print "    LAYER TopMetal1 ;"; print rect; print "  END"} {print}' $(VIEWS)/dup.lef > obstruction_supply.lef; \
	cd $(CURDIR); \
	expect gds_top_metal "FAIL dup has 1 shapes on TopMetal2" $(CHECK_VIEW_GDS) $(VIEW_SELFTEST)/top_metal.gds; \
	expect lef_pin_removed "1 netlist ports have no pin, such as ['tof_tlast']" $(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/pin_removed.lef; \
	expect lef_pin_layer "pin depth_tvalid is on Metal4, not Metal3" $(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/pin_layer.lef; \
	expect lef_pin_side "pin depth_tready touches ['west'], not the east edge alone" $(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/pins_swapped.lef; \
	expect lef_size "SIZE 3500.0 x" $(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/size.lef; \
	expect lef_top_metal "the abstract uses ['TopMetal2']" $(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/top_metal.lef; \
	expect lef_outline "draws no outline" $(CHECK_VIEW_LEF) --gds $(VIEW_SELFTEST)/top_metal.gds $(VIEWS)/dup.lef; \
	expect lef_pins_side "touches ['east'], not the west edge alone" \
		$(CHECK_VIEW_LEF) --pins $(VIEW_SELFTEST)/pins_west.tcl $(VIEWS)/dup.lef; \
	expect lef_pins_unread "cannot read the ports of a spread call: [lsort ...]" \
		$(CHECK_VIEW_LEF) --pins $(VIEW_SELFTEST)/pins_unread.tcl $(VIEWS)/dup.lef; \
	expect lef_obstruction_pin "signal pins overlap the obstruction on their own layer" \
		$(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/obstruction_pin.lef; \
	expect lef_obstruction_supply "shapes under the TopMetal1 obstruction" $(CHECK_VIEW_LEF) $(VIEW_SELFTEST)/obstruction_supply.lef; \
	expect liberty_clock "depth_tvalid has ['rising_edge'] arcs on ['core_clk'], not ['rising_edge'] on ['fab_clk']" \
		$(CHECK_VIEW_LIBERTY) $(VIEW_SELFTEST)/clock.lib $(word 2,$(VIEW_MODELS)); \
	expect liberty_pin "lacks 1 ports, such as ['guide_tlast']" $(CHECK_VIEW_LIBERTY) $(VIEW_SELFTEST)/pin_renamed.lib; \
	expect liberty_corner "is characterised at 1.08 V and -40.0 C, not at its corner" \
		$(CHECK_VIEW_LIBERTY) $(word 1,$(VIEW_MODELS)) $(VIEW_SELFTEST)/corner.lib; \
	expect liberty_order "gives core_clk no less insertion than" $(CHECK_VIEW_LIBERTY) $(word 2,$(VIEW_MODELS)) $(word 1,$(VIEW_MODELS)); \
	expect netlist_master "instances of sg13g2_antennanq, which no LEF holds" $(CHECK_VIEW_NETLIST) $(VIEW_SELFTEST)/master.v; \
	expect netlist_pin "instances of sg13g2_antennanp connect Z, which its LEF lacks" $(CHECK_VIEW_NETLIST) $(VIEW_SELFTEST)/master_pin.v; \
	exit $$status

# Sign-off of a fresh build: the stamps are cleared so that every stage is
# redone, and each step then runs whatever the others gave. Steps that read
# the layout are not run when the GDS fails, because they would judge an
# earlier layout. The views are written ahead of the sign-off command, which
# compares the committed ones with them, and read back at the end. The
# sub-makes are called through a variable of their own, so that make -n lists
# this recipe rather than running it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS =
SIGNOFF_LOG = $(DUP_BUILD)/signoff.log

signoff:
	@rm -f $(STAMPS)/* $(SIGNOFF_LOG)
	@summary=(); failed=0; layout=yes; \
	step() { \
		name=$$1; shift; echo "signoff: $$name"; \
		if [ $$layout = no ] && [ $$name != xcheck ] && [ $$name != latency ]; then \
			summary+=("FAIL  $$name (not run, no layout)"); failed=1; \
		elif "$$@"; then summary+=("PASS  $$name"); \
		else summary+=("FAIL  $$name"); failed=1; fi; \
	}; \
	verdict() { signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG); tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS'; }; \
	step gds $(SIGNOFF_MAKE) layout-gds; \
	[ "$${summary[0]}" = "PASS  gds" ] || layout=no; \
	step view-files $(SIGNOFF_MAKE) view-files; \
	step sign-off verdict; \
	for check in scan-shift idle-power ir-chip-feed flow-checks clock-report check-floorplan antenna-strict; do step $$check $(SIGNOFF_MAKE) $$check; done; \
	step xcheck $(SIGNOFF_MAKE) -f tools/xcheck.mk xcheck XCHECK_RTL_DIR=rtl; \
	step latency python3 tests/latency/latency.py; \
	step equivalence $(SIGNOFF_MAKE) equivalence; \
	step views $(SIGNOFF_MAKE) views; \
	step views-selftest $(SIGNOFF_MAKE) views-selftest; \
	step harness $(SIGNOFF_MAKE) harness; \
	step harness-selftest $(SIGNOFF_MAKE) harness-selftest; \
	step floor-rtl $(SIGNOFF_MAKE) floor-bench; \
	step floor-probe $(SIGNOFF_MAKE) floor-probe; \
	step floor-netlist $(SIGNOFF_MAKE) floor-netlist; \
	[ -s $(SIGNOFF_LOG) ] && echo "signoff: $$(tail -1 $(SIGNOFF_LOG))"; \
	printf '  %s\n' "$${summary[@]}"; \
	exit $$failed
