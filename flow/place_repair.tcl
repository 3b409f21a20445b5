# setup repair on the placed design; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns
