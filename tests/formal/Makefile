FORMAL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FORMAL_DIR)/../..)
FORMAL_BUILD ?= $(ROOT)/build/formal
RTL_UNDER_PROOF ?= $(ROOT)/rtl
PYTHON ?= python3

.PHONY: root-gate-mutants idle-edges root-gate-21 root-gate-25

root-gate-mutants: idle-edges root-gate-21 root-gate-25

# idle edges below the root gate
idle-edges:
	$(PYTHON) $(FORMAL_DIR)idle_edges.py --rtl $(RTL_UNDER_PROOF) --build $(FORMAL_BUILD)/idle_edges

# root gate enable of each mutant
root-gate-21 root-gate-25: root-gate-%:
	$(PYTHON) $(FORMAL_DIR)root_gate.py $* --rtl $(RTL_UNDER_PROOF) --build $(FORMAL_BUILD)/root_gate_$*

# Idle power of a routed layout with a mutant built in. MUTANT_LAYOUT holds
# final.v and final.def, and its flow holds the parasitics. The idle power
# check must fail on the copy, with its ratio over the limit or the root
# clock gate passing edges while idle.
MUTANT_LAYOUT ?= $(ROOT)/build/dup
MUTANT_SPEF ?= $(MUTANT_LAYOUT)/flow/results/ihp-sg13g2/dup/base/6_final.spef
MUTANT_BUILD ?= $(ROOT)/build/mutants
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
KIT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: mutant-idle-power-21 mutant-idle-power-25

mutant-idle-power-21 mutant-idle-power-25: mutant-idle-power-%:
	$(PYTHON) $(ROOT)/tests/power/mutant_netlist.py $* --netlist $(MUTANT_LAYOUT)/final.v \
		--def $(MUTANT_LAYOUT)/final.def --spef $(MUTANT_SPEF) $(addprefix --lef ,$(KIT_LEFS)) \
		--liberty $(KIT_LIBERTY) --out $(MUTANT_BUILD)/mutant_$*
	-$(MAKE) -C $(ROOT) --no-print-directory idle-power CHECKS_BUILD=$(MUTANT_BUILD)/checks_$* \
		CHECK_DEF=$(MUTANT_BUILD)/mutant_$*/layout.def CHECK_SPEF=$(MUTANT_BUILD)/mutant_$*/layout.spef \
		> $(MUTANT_BUILD)/idle_power_$*.log 2>&1
	$(PYTHON) $(ROOT)/tests/power/mutant_caught.py $(MUTANT_BUILD)/idle_power_$*.log --mutant $* \
		--copy $(MUTANT_BUILD)/mutant_$*
