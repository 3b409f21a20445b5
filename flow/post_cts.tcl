set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean latency of the registers on core_clk, slow corner
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set target [expr {$total / $count - $lead}]
puts [format "cts: register leaves at %.3f ns on average, SRAM clock pins aimed at %.3f ns" [expr {$total / $count}] $target]

# tree nets below each SRAM's own clock net, through buffers and inverters
proc tree_drivers {block net_name} {
    set found {}
    set frontier [list [$block findNet $net_name]]
    while {[llength $frontier] > 0} {
        set following {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found $output
                        lappend following [$output getNet]
                    }
                }
            }
        }
        set frontier $following
    }
    return $found
}

# each SRAM gets a buffer on the tree point nearest its aim within reach
set buffer_delay 0.15
set by_macro [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_macro $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $by_macro {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] first_pin original
    lassign [[$inst findITerm $first_pin] getAvgXY] found x y
    set best [[$block findNet $original] getFirstOutput]
    set best_error 1e9
    foreach output [tree_drivers $block $original] {
        lassign [$output getAvgXY] found output_x output_y
        if {abs($output_x - $x) + abs($output_y - $y) > $reach} {
            continue
        }
        set pin [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
        set error [expr {abs([get_property $pin arrival_max_rise] + $buffer_delay - $target)}]
        if {$error < $best_error} {
            set best $output
            set best_error $error
        }
    }
    set branch [odb::dbNet_create $block "${inst_name}__clock"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${inst_name}__clock_buffer"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm X] connect $branch
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $branch
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set pin [get_pins "$inst_name/$pin_name"]
    puts [format "cts: %s/%s at %.3f ns" $inst_name $pin_name [get_property $pin arrival_max_rise]]
}

# constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(DUP_FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -repair_tns 100 -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
