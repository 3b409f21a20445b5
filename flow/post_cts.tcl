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

# Scan test bypasses the reset synchronisers, so the reset pins reach every
# register's reset directly, and their removal checks exist only with
# scan_mode high, which the flow's constraints hold low. Hold is repaired once
# more in that state. Setup at the mission periods means nothing on these
# paths, whose shift-mode budget is the 40 ns period, so hold repair may
# break it.
set_case_analysis 1 [get_ports scan_mode]
report_worst_slack -min
repair_timing -hold -allow_setup_violations -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
