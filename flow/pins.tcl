set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {$::env(MACRO_KEEPOUT) * $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc macro_boxes {block master_name} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# free stretches of an edge between macros that line it
proc gaps {boxes low high} {
    set spans [lsort -integer -index 0 [lmap box $boxes {list [lindex $box $low] [lindex $box $high]}]]
    set found {}
    for {set i 1} {$i < [llength $spans]} {incr i} {
        lappend found [list [lindex $spans [expr {$i - 1}] 1] [lindex $spans $i 0]]
    }
    return $found
}

proc spread {block ports layer side start end} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $ports]
    set step [expr {double($end - $start) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {($start + ($index + 0.5) * $step) / $dbu}]
        switch $side {
            west {set location [list [expr {[$die xMin] / $dbu}] $along]}
            east {set location [list [expr {[$die xMax] / $dbu}] $along]}
            south {set location [list $along [expr {[$die yMin] / $dbu}]]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc ports_like {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set west_boxes {}
set east_boxes {}
foreach box [macro_boxes $block RM_IHPSG13_1P_256x64_c2_bm_bist] {
    if {[lindex $box 2] < $centre_x} {
        lappend west_boxes $box
    } else {
        lappend east_boxes $box
    }
}
set south_boxes {}
foreach box [macro_boxes $block RM_IHPSG13_2P_256x32_c2_bm_bist] {
    if {[lindex $box 3] < $centre_y} {
        lappend south_boxes $box
    }
}

# stream inputs west, between the two edge banks
lassign [lindex [gaps $west_boxes 1 3] 0] low high
spread $block [ports_like $block {guide_* tof_*}] Metal3 west [expr {$low + $halo}] [expr {$high - $halo}]

# depth out east, between the two edge banks
lassign [lindex [gaps $east_boxes 1 3] 0] low high
spread $block [ports_like $block {depth_*}] Metal3 east [expr {$low + $halo}] [expr {$high - $halo}]

# clocks at the centre of the south edge, resets and test control beside them
lassign [gaps $south_boxes 0 2] left_gap centre_gap right_gap
lassign $centre_gap low high
set control [concat scan_mode core_rst_n core_clk fab_clk fab_rst_n scan_en]
spread $block $control Metal2 south [expr {$low + $halo}] [expr {$high - $halo}]

# scan chains in the outer south gaps, each chain's input beside its output
set chains [llength [ports_like $block {scan_in*}]]
set left_ports {}
set right_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $chains / 2} {
        lappend left_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend right_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
lassign $left_gap low high
spread $block $left_ports Metal2 south [expr {$low + $halo}] [expr {$high - $halo}]
lassign $right_gap low high
spread $block $right_ports Metal2 south [expr {$low + $halo}] [expr {$high - $halo}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no side"
    }
}
