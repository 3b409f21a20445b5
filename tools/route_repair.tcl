# Setup and hold are repaired once more on the routed design, timed with
# extracted wires, and the changed nets are routed again. The estimates of the
# global route read some paths of long, weakly driven wires up to half a
# nanosecond better than extraction, which sign-off uses.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
