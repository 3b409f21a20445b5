# The views that need the final database are written by the layout tool,
# because OpenROAD cannot read its databases.
VIEW_THREADS ?= 4
VIEW_LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(VIEW_THREADS)

# equivalence of the routed netlist with the RTL, as make signoff runs it
EQUIVALENCE_TARGET = eqcheck
