include tools/views.mk

VIEWS := $(DUP_BUILD)/views
VIEW_WORK := $(DUP_BUILD)/views_work
VIEW_DATABASE = $(RESULTS)/6_final.odb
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

.PHONY: views signoff

$(VIEWS)/dup.gds: $(DUP_BUILD)/dup.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/dup.lef $(VIEWS)/dup.v &: $(DUP_BUILD)/final.def flow/views/abstract.tcl
	mkdir -p $(VIEWS) $(VIEW_WORK)
	@$(VIEW_SESSION) $(VIEW_WORK)/abstract.log env VIEW_DATABASE=$(VIEW_DATABASE) VIEW_LEF=$(VIEWS)/dup.lef \
		VIEW_NETLIST=$(VIEWS)/dup.v $(VIEW_LAYOUT) flow/views/abstract.tcl

# The kit's pattern rules, which the flow extracts with, hold one RC model, so
# every corner gets the flow's own extraction. The kit's other rule sets were
# not taken, because its nominal and max rules read 2.6 and 2.8 times the
# total capacitance of the pattern rules on this layout.
$(VIEWS)/dup_%.spef: $(DUP_BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.spef $@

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
		VIEW_PARASITICS=$(VIEWS)/dup_$*.spef VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_LIBRARY=dup_$* VIEW_MODEL=$@ \
		$(VIEW_LAYOUT) flow/views/timing_model.tcl
	@grep -E '^worst slack' $(VIEW_WORK)/model_$*.log | sed 's/^/$*: /'

define check_netlist
@$(VIEW_SESSION) $(VIEW_WORK)/check_netlist_$(1).log env VIEW_LEFS="$(TECH_LEF) $(LEFS)" VIEW_LIBERTY="$(LIBERTY_$(1))" \
	VIEW_NETLIST=$(VIEWS)/dup.v VIEW_MODES="$(2)" VIEW_PARASITICS=$(VIEWS)/dup_$(1).spef \
	openroad -exit -no_splash -threads $(VIEW_THREADS) flow/views/check_netlist.tcl
endef

# Every view is read back in fresh OpenROAD sessions: the GDS for its top
# cell, the abstract and both models for their pins and arcs, and the netlist
# with each corner's parasitics and, at the slow corner, each mode's constraints.
views: $(VIEW_FILES) flow/views/check_abstract.tcl flow/views/check_netlist.tcl
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		tops = [cell.name for cell in layout.top_cells()]; \
		assert tops == ["dup"], f"gds: top cells {tops}"; box = layout.top_cell().dbbox(); \
		print(f"gds: dup, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")' $(VIEWS)/dup.gds
	@$(VIEW_SESSION) $(VIEW_WORK)/check_abstract.log env VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS)/dup.lef \
		VIEW_MODELS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dup_$(corner).lib)" \
		openroad -exit -no_splash -threads $(VIEW_THREADS) flow/views/check_abstract.tcl
	$(call check_netlist,slow_1p08V_125C,$(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS)/dup_$(mode).sdc))
	$(call check_netlist,fast_1p32V_m40C,)
	@status=0; for log in $(VIEW_WORK)/check_*.log; do \
		if grep -qE '^\[(WARNING|ERROR)' $$log; then echo "views: warnings in $$log"; status=1; fi; \
	done; exit $$status
	@ls -l $(VIEW_FILES)

# Sign-off of a fresh build: the stamps are cleared so that every stage is
# redone, and each step then runs whatever the others gave. Steps that read
# the layout are not run when the GDS fails, because they would judge an
# earlier layout. The sub-makes are called through a variable of their own,
# so that make -n lists this recipe rather than running it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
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
	verdict() { signoff run signoff/dup.toml -j 4 2>&1 | tee $(SIGNOFF_LOG); tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS'; }; \
	step gds $(SIGNOFF_MAKE) gds; \
	[ "$${summary[0]}" = "PASS  gds" ] || layout=no; \
	step sign-off verdict; \
	for check in scan-shift idle-power flow-checks clock-report check-floorplan antenna-strict; do step $$check $(SIGNOFF_MAKE) $$check; done; \
	step xcheck $(SIGNOFF_MAKE) -f tools/xcheck.mk xcheck; \
	step latency python3 tests/latency/latency.py; \
	step equivalence $(SIGNOFF_MAKE) equivalence; \
	step views $(SIGNOFF_MAKE) views; \
	[ -s $(SIGNOFF_LOG) ] && echo "signoff: $$(tail -1 $(SIGNOFF_LOG))"; \
	printf '  %s\n' "$${summary[@]}"; \
	exit $$failed
