set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::branch_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
set ::delay_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY_CELL)]
set ::segment [expr {$::env(SRAM_CLOCK_SEGMENT) * $::dbu}]
set lead $::env(SRAM_CLOCK_LEAD)
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set stage_delay 0.2

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# mean latency of the registers on core_clk
proc leaf_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$total / $count}
}

# Tree points below an SRAM's own clock net, through buffers and inverters.
# The net's own driver is left out: the root clock gate is a weak cell, and a
# dozen branches on its output slow the whole tree. Only points of even
# inversion can clock an SRAM.
proc tree_points {net_name} {
    set points {}
    set frontier [list [list [$::block findNet $net_name] 0]]
    while {[llength $frontier] > 0} {
        set following {}
        foreach entry $frontier {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $cell]} {
                    continue
                }
                set flipped [expr {$inverted ^ [string match sg13g2_inv_* $cell]}]
                set output [$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    if {!$flipped} {
                        lappend points $output
                    }
                    lappend following [list [$output getNet] $flipped]
                }
            }
        }
        set frontier $following
    }
    return $points
}

# A branch is a chain of buffers from a tree point to the SRAM, one every
# segment along an L-shaped path, with extra buffers at the SRAM end to delay it.
# These drive only the next one, so they are a smaller cell.
proc remove_branch {inst_name} {
    for {set stage 0} {[set inst [$::block findInst "${inst_name}__clock_branch_$stage"]] ne "NULL"} {incr stage} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [$::block findNet "${inst_name}__clock_branch_net_$stage"]
    }
}

proc build_branch {inst_name pins tap extra} {
    remove_branch $inst_name
    set inst [$::block findInst $inst_name]
    lassign [location $tap] x0 y0
    lassign [location [$inst findITerm [lindex $pins 0]]] x1 y1
    set run_x [expr {abs($x1 - $x0)}]
    set length [expr {$run_x + abs($y1 - $y0)}]
    set spaced [expr {int(ceil(double($length) / $::segment)) + 1}]
    set net [$tap getNet]
    for {set stage 0} {$stage < $spaced + $extra} {incr stage} {
        set along [expr {min(1.0, double($stage) / max(1, $spaced - 1)) * $length}]
        if {$along <= $run_x} {
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x)}]
        }
        set name "${inst_name}__clock_branch_$stage"
        set cell [expr {$stage < $spaced ? $::branch_cell : $::delay_cell}]
        set buffer [odb::dbInst_create $::block $cell $name]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        # a net's name differs from its driver's, since a netlist may not
        # declare one name twice
        set net [odb::dbNet_create $::block "${inst_name}__clock_branch_net_$stage"]
        [$buffer findITerm X] connect $net
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
}

proc sram_arrival {inst_name pins} {
    set inst [$::block findInst $inst_name]
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [arrival [$inst findITerm $pin]])}]
    }
    return $latest
}

set by_macro [dict create]
set original [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_macro $inst_name $pin_name
    dict set original $inst_name $net_name
}

set points_of [dict create]
foreach net_name [lsort -unique [dict values $original]] {
    dict set points_of $net_name [tree_points $net_name]
}
set target [expr {[leaf_mean] - $lead}]
puts [format "cts: register leaves at %.3f ns on average, SRAM clock pins aimed at %.3f ns" [expr {$target + $lead}] $target]

# The tap is the latest tree point from which a chain still reaches the SRAM
# early enough, below a given arrival, or else the earliest point. A point
# whose net already drives the library's fan-out limit of eight is passed by.
proc choose_tap {points pin_location target stage_delay below} {
    set best ""
    set best_arrival -1.0
    set earliest ""
    foreach point $points {
        if {[llength [[$point getNet] getITerms]] > 8} {
            continue
        }
        set at [arrival $point]
        if {$earliest eq "" || $at < [arrival $earliest]} {
            set earliest $point
        }
        set stages [expr {ceil(double([distance [location $point] $pin_location]) / $::segment) + 1}]
        if {$at + $stages * $stage_delay <= $target && $at > $best_arrival && $at < $below} {
            set best $point
            set best_arrival $at
        }
    }
    expr {$best eq "" ? $earliest : $best}
}

proc stages_of {tap inst_name pins} {
    set pin_location [location [[$::block findInst $inst_name] findITerm [lindex $pins 0]]]
    expr {int(ceil(double([distance [location $tap] $pin_location]) / $::segment)) + 1}
}

set taps [dict create]
dict for {inst_name pins} $by_macro {
    set points [dict get $points_of [dict get $original $inst_name]]
    set pin_location [location [[$::block findInst $inst_name] findITerm [lindex $pins 0]]]
    set tap [choose_tap $points $pin_location $target $stage_delay 1e9]
    dict set taps $inst_name [list $tap 0]
    build_branch $inst_name $pins $tap 0
}

# A late branch takes an earlier tap, an early one gains buffers at its end.
# The delay of a stage is measured on the branches as built. Branches are
# tuned to half the tolerance, since routing moves them by some 50 ps.
for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set target [expr {[leaf_mean] - $lead}]
    set measured {}
    dict for {inst_name pins} $by_macro {
        lassign [dict get $taps $inst_name] tap extra
        set stages [expr {[stages_of $tap $inst_name $pins] + $extra}]
        lappend measured [expr {([sram_arrival $inst_name $pins] - [arrival $tap]) / $stages}]
    }
    set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
    set settled 1
    dict for {inst_name pins} $by_macro {
        set points [dict get $points_of [dict get $original $inst_name]]
        lassign [dict get $taps $inst_name] tap extra
        set error [expr {[sram_arrival $inst_name $pins] - $target}]
        if {abs($error) <= $tolerance / 2} {
            continue
        }
        if {$error > 0 && $extra > 0} {
            set extra [expr {max(0, $extra - max(1, round($error / $stage_delay)))}]
        } elseif {$error > 0} {
            set pin_location [location [[$::block findInst $inst_name] findITerm [lindex $pins 0]]]
            set earlier [choose_tap $points $pin_location $target $stage_delay [arrival $tap]]
            if {$earlier eq $tap} {
                continue
            }
            set tap $earlier
        } else {
            incr extra [expr {max(1, round(-$error / $stage_delay))}]
        }
        set settled 0
        dict set taps $inst_name [list $tap $extra]
        build_branch $inst_name $pins $tap $extra
    }
    puts [format "cts: round %d, stages of %.3f ns" $round $stage_delay]
    if {$settled} {
        break
    }
}
global_connect
foreach inst [$::block getInsts] {
    if {[regexp {__clock_branch_\d+$} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

estimate_parasitics -placement
set mean [leaf_mean]
set missed 0
dict for {inst_name pins} $by_macro {
    foreach pin $pins {
        set at [arrival [[$::block findInst $inst_name] findITerm $pin]]
        set ahead [expr {$mean - $at}]
        puts [format "cts: %s/%s at %.3f ns, %.3f ns ahead of the register leaves" $inst_name $pin $at $ahead]
        if {abs($ahead - $lead) > $tolerance} {
            incr missed
        }
    }
}
puts "cts: $missed SRAM clock pins outside the lead of $lead +- $tolerance ns"
