source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(DUP_FLOW_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# wires as drawn once routed, else estimated from the placement
set routed [expr {[[[ord::get_db_block] findNet core_clk] getWire] ne "NULL"}]
if {$routed} {
    # the timer takes extracted values only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_check.spef
    read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_check.spef
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "clock tree: load one corner at a time, not $corner"
}
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set lead $::env(SRAM_CLOCK_LEAD)
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set failures 0

proc fail {message} {
    upvar failures failures
    puts "FAIL $message"
    incr failures
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    set leaves {}
    set srams {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set at [get_property $pin arrival_max_rise]
        if {$at eq "" || $at eq "INF" || $at eq "-INF"} {
            fail "$name: [get_full_name $pin] has no clock arrival"
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend srams [list [get_full_name $pin] $at]
        } else {
            lappend leaves $at
        }
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    if {[llength $leaves] == 0} {
        fail "$name clocks no register"
        continue
    }
    set sorted [lsort -real $leaves]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
    set skew [expr {$latest - $earliest}]
    puts [format "clock %s at %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, clock pin slew up to %.3f ns" \
        $name $corner [llength $leaves] $earliest $latest $mean $skew $worst_slew]
    if {$skew > $skew_limit} {
        fail [format "%s at %s: skew %.3f ns over %.3f ns" $name $corner $skew $skew_limit]
    }
    if {$latest > $insertion_limit} {
        fail [format "%s at %s: insertion %.3f ns over %.3f ns" $name $corner $latest $insertion_limit]
    }

    # The SRAM lead is a slow corner figure. At the fast corner it only has
    # to stay a lead.
    foreach entry $srams {
        lassign $entry pin at
        set ahead [expr {$mean - $at}]
        puts [format "  %s at %.3f ns, %.3f ns ahead of the register mean" $pin $at $ahead]
        if {$corner eq "slow" && abs($ahead - $lead) > $tolerance} {
            fail [format "%s is %.3f ns ahead at %s, not %.2f +- %.2f ns" $pin $ahead $corner $lead $tolerance]
        } elseif {$ahead <= 0.0} {
            fail [format "%s is %.3f ns behind the register mean at %s" $pin [expr {-$ahead}] $corner]
        }
    }
}

if {$failures > 0} {
    puts "clock tree: $failures checks failed"
    exit 1
}
puts "clock tree: all checks passed"
