# Equivalence of the last netlist of the flow with the RTL. The checker refuses
# paths through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below.
ifeq ($(VARIANT),base)
EQCHECK_DIR = $(realpath $(CURDIR)/build)/dup/equivalence
EQCHECK_NETLIST = $(DUP_BUILD)/route.v
EQCHECK_RTL = $(RTL)
EQCHECK_STAGES = $(DUP_BUILD)/synth/stages
else
EQCHECK_DIR = $(realpath $(CURDIR)/build)/dup/eco/equivalence
EQCHECK_NETLIST = $(ECO_BUILD)/final.v
EQCHECK_RTL = $(ECO_RTL)
# the base's synthesis stages: the change's netlist is the base's with the
# change's gates, and its net names are the base's
EQCHECK_STAGES = $(DUP_BUILD)/synth/stages
endif
EQCHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

equivalence: $(LAYOUT_ROUTED) $(if $(filter base,$(VARIANT)),,$(DUP_BUILD)/eco/synth.v)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top dup $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/without_scan_out.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	$(if $(filter base,$(VARIANT)),,python3 eco/floor_names.py $(ECO_BUILD)/plan.txt $(EQCHECK_DIR)/in/netlist.v $(EQCHECK_DIR)/in/netlist.v)
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(echo $(EQCHECK_LIBS) | sed 's/ /, /g')|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
