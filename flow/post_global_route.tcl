report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
