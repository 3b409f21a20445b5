source $::env(FLOW_SCRIPTS)/sram_clocks.tcl

# constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(DUP_FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -repair_tns 100 -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
