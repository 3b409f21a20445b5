# The views that need the final database are written by the layout tool,
# because OpenROAD cannot read its databases.
VIEW_THREADS ?= 4
VIEW_LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(VIEW_THREADS)

# the layout tool's first line in a LEF or Liberty file, which names its build
VIEW_HEADER = sed '1{/generated-by:/d}'

