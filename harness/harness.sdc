source $::env(HARNESS_BUDGETS)
source $::env(HARNESS_PORTS)

# the block's clocks, driven from top-level ports
foreach clock $harness_clocks {
    create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold $hold_uncertainty($clock) [get_clocks $clock]
}

# the clocks keep no phase with each other
set groups {}
foreach clock $harness_clocks {
    lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# On-chip variation of the harness. The block's models hold its own 5%, so
# its arcs are not derated again.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_dup]
set_timing_derate -late -cell_delay 1.0 [get_cells u_dup]
