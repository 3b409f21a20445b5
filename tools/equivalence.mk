# Equivalence of the last netlist of the flow with the RTL. The checker refuses
# paths through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below.
EQCHECK_DIR = $(realpath $(CURDIR)/build)/dup/equivalence
EQCHECK_NETLIST = $(DUP_BUILD)/route.v
EQCHECK_RTL = $(RTL)
EQCHECK_STAGES = $(DUP_BUILD)/synth/stages
EQCHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

equivalence: $(LAYOUT_ROUTED)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top dup $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/without_scan_out.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(echo $(EQCHECK_LIBS) | sed 's/ /, /g')|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
