# synthesis, and the layout tool that the flow runs in place of openroad
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# the layout tool's wire estimates, used by every stage of the flow
export LAYER_PARASITICS_FILE = $(CURDIR)/tools/parasitics.tcl

# a change's logic from the given cells alone: library, cells, top, netlist, constraints, sources
SYNTHESIZE_SPARE_KINDS = gatesyn --top $(3) --lib $(1) --same-polarity --sdc $(5) \
	$(addprefix --dont-use ,$(filter-out $(2),$(shell sed -n 's/^ *cell *( *"*\(sg13g2_[a-z0-9_]*\)"* *).*/\1/p' $(1)))) \
	-o $(4) $(6)
