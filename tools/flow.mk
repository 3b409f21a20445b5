# synthesis, and the layout tool that the flow runs in place of openroad
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# the layout tool's wire estimates, used by every stage of the flow
export LAYER_PARASITICS_FILE = $(CURDIR)/tools/parasitics.tcl
