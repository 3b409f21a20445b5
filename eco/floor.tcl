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

# Spare buffers whose output is still open, nearest to a point first.
set ::spare_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_buffer_(small|big)$} [$inst getName] -> size]} {
        lappend ::spare_buffers [list $inst $size]
    }
}
proc free_buffer {size x y} {
    set best {}
    foreach entry $::spare_buffers {
        lassign $entry inst kind
        if {$kind ne $size || [[$inst findITerm X] getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq {}} {
        error "eco: no free spare buffer_$size"
    }
    return [lindex $best 0]
}

# a spare buffer in front of one pin: the pin's net drives the buffer, and the
# buffer drives the pin alone
proc buffer_pin {inst_name pin size tag} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst_name [string map {[ \\[ ] \\]} $inst_name]
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set source [[$iterm getNet] getName]
    lassign [$inst getLocation] x y
    set buffer [free_buffer $size $x $y]
    set name [$buffer getName]
    eco_connect $name A $source
    eco_connect $inst_name $pin "${name}_${tag}"
    eco_connect $name X "${name}_${tag}"
    return $name
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Hold: each shift, data or clock-gate enable input that the change
# leaves short of ECO_HOLD_MARGIN at the fast corner gets a spare buffer in
# front, for up to three rounds, by estimated wires.
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 500 -endpoint_path_count 1] {
        lappend short [get_full_name [get_property $path endpoint]]
    }
    if {![llength $short]} {
        break
    }
    set count 0
    foreach pin [lsort -unique $short] {
        set split [string last / $pin]
        set name [string range $pin [expr {$split + 1}] end]
        if {$split < 0 || $name ni {D SCD GATE}} {
            puts "eco: hold short at $pin, not a register input, left"
            continue
        }
        buffer_pin [string range $pin 0 [expr {$split - 1}]] $name small hold
        incr count
    }
    puts "eco: hold round [expr {$round + 1}], $count inputs buffered"
    if {!$count} {
        break
    }
    estimate_parasitics -placement
}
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
