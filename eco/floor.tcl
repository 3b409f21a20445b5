source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set ::eco_nets {}
set ::eco_held {}

# one planned connection; a spare or tie net loses its dont_touch once it is used
proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::eco_held $old
        }
        $iterm disconnect
        lappend ::eco_nets $old
    }
    $iterm connect $net
    lappend ::eco_nets $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_PLAN)
foreach net $::eco_held {
    $net setDoNotTouch 1
}

# the wires of every touched net go, and only those nets are routed again
set touched {}
foreach net [lsort -unique $::eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

set report [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $report [join $touched "\n"]
close $report
puts "eco: [llength $touched] nets rerouted"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
