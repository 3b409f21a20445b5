source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name count what} {
    upvar failures failures
    if {$count == 0} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: $count $what"
        incr failures
    }
}

# constraints as the flow reads them, every pattern matched
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(DUP_FLOW_SDC)]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $sdc_messages]
verdict constraints $unmatched "constraints match nothing"
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# An input that the specification leaves unread drives nothing and shows as
# an endpoint of its own. It is listed, not counted.
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set unconstrained 0
foreach line [split $setup_messages "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            puts "unread input $name"
        } else {
            puts "  $name"
            incr unconstrained
        }
    } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
        puts "  $line"
        incr unconstrained
    }
}
verdict endpoints $unconstrained "unconstrained endpoints or other faults of check_setup"

# macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set misplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros $box
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "  [$inst getName] leaves the core"
        incr misplaced
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "  [$inst getName] is off the grid or not fixed"
        incr misplaced
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr misplaced
        }
    }
}
verdict macros $misplaced "macro placement faults"
verdict placement [catch {check_placement -verbose}] "placement check errors"

# cells and macros over the core, fill left out
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill_* [$master getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilisation %.2f%%" $utilisation]
if {$utilisation > $::env(UTILISATION_LIMIT)} {
    puts [format "FAIL utilisation: %.2f%% over the limit of %s%%" $utilisation $::env(UTILISATION_LIMIT)]
    incr failures
} else {
    puts "PASS utilisation"
}

# every supply pin on its net, both grids whole
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
verdict supply_pins $floating "supply pins on no net"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    verdict grid_$net $grid_error "unconnected parts of the grid"
}

# every signal net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "  [$net getName] has no wires"
        }
        incr unrouted
    }
}
verdict routed $unrouted "nets without wires"

# a Verilog netlist has one name space for nets and cells
set shared 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        if {$shared < 10} {
            puts "  net and cell both named [$net getName]"
        }
        incr shared
    }
}
verdict names $shared "nets named as a cell"

# violations that the router left, from its own report: the base's detailed
# route, or the change's route of its touched nets
if {[info exists ::env(ROUTER_REPORT)]} {
    set report $::env(REPORTS_DIR)/$::env(ROUTER_REPORT)
} else {
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
}
if {![file exists $report]} {
    verdict router_drc 1 "router reports missing ($report)"
} else {
    set handle [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    verdict router_drc $violations "violations left by the router"
}
puts "antenna violations: [check_antennas]"

# slack by corner, with open misses taken from the pending list
# the timer takes extracted values only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_check.spef
read_spef $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_check.spef
set pending {}
set handle [open $::env(PENDING)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(dup:\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $handle
proc listed {pending item} {
    foreach key $pending {
        if {[string match $key $item]} {
            return 1
        }
    }
    return 0
}
foreach corner $::env(CORNERS) {
    # sign-off names a corner as its Liberty files end
    set lib [lindex $::env([string toupper $corner]_LIB_FILES) 0]
    if {![regexp {_((?:slow|fast|typ)_[^_/]+_[^_/.]+)\.lib$} $lib -> corner_name]} {
        error "no corner name in $lib"
    }
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack -corner $corner -$delay]
        puts [format "%s slack at %s: %.3f ns" $check $corner_name $slack]
        set item "dup:slack:$check/func/$corner_name"
        if {$slack < 0 && ![listed $pending $item]} {
            puts [format "FAIL %s/%s: negative slack of %.3f ns, not listed as %s" $check $corner_name $slack $item]
            incr failures
        } elseif {$slack < 0} {
            puts "open $check/$corner_name: listed in the pending list"
        }
    }
}

if {$failures > 0} {
    puts "flow checks: $failures failed"
    exit 1
}
puts "flow checks: all passed"
