# A port takes each of its limits from the first entry of port_budgets that
# matches its name and gives that limit.
proc port_limit {port kind} {
    foreach entry $::port_budgets {
        lassign $entry patterns input_unit input_min input_max output_unit output_min output_max driver
        switch $kind {
            input {set value [list $input_unit $input_min $input_max]}
            output {set value [list $output_unit $output_min $output_max]}
            driver {set value $driver}
        }
        if {[lindex $value 0] eq "none"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $value
            }
        }
    }
    return {}
}

# least and greatest delay outside the block, in ns
proc port_budget {port direction clock} {
    set limit [port_limit $port $direction]
    if {$limit eq ""} {
        return {}
    }
    lassign $limit unit low high
    if {$unit eq "pct"} {
        set low [expr {$low * $::clock_period($clock) / 100.0}]
        set high [expr {$high * $::clock_period($clock) / 100.0}]
    }
    return [list $low $high]
}

proc harness_register {direction net} {
    return [expr {$direction eq "input" ? "drive_$net" : "capture_$net"}]
}

# With both corners loaded, the late arrival is the slow corner's and the
# early one the fast corner's.
proc rise_arrival {pin delay} {
    return [get_property [get_pins $pin] arrival_${delay}_rise]
}

# A port budget counts from the mean clock arrival at the block's registers.
# The harness's clock trees are built for the block's insertion delay, so the
# reference is the mean arrival at the harness's own registers on that clock,
# the late one for setup and the early one for hold, as a chip that balances
# the block would give.
proc register_references {delay} {
    set references [dict create]
    foreach clock $::harness_clocks {
        set arrivals {}
        foreach port $::harness_ports {
            lassign $port pin direction kind clocks net
            if {$kind eq "register" && $clocks eq $clock} {
                lappend arrivals [rise_arrival [harness_register $direction $net]/CLK $delay]
            }
        }
        if {[llength $arrivals]} {
            dict set references $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
    }
    return $references
}

# The time at the block's pin that splits a path between harness and block.
# An input budget is the delay outside the block up to the pin, from the
# launching edge. An output budget is the time left outside the block from the
# pin to the capturing edge, and for hold the least delay of the outside path.
# Uncertainty stays on the block's side, as in its own constraints.
proc split_time {direction check budget clock reference} {
    lassign $budget low high
    switch $direction,$check {
        input,setup {return [expr {$reference + $high}]}
        input,hold {return [expr {$reference + $low}]}
        output,setup {return [expr {$::clock_period($clock) + $reference - $high - $::setup_uncertainty($clock)}]}
        output,hold {return [expr {$reference - $low + $::hold_uncertainty($clock)}]}
    }
}

# arrival at the block's pin on the path to a capturing register
proc pin_arrival {end pin} {
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return {}
}
