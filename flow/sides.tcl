# The stream inputs enter on the west edge and the depth output leaves on the
# east edge. The units behind a side's pins are fenced in a box along that
# edge, SIDE_HEIGHT tall about the middle of the pins, or the full height
# between the depth banks' keep-outs at 0. A box's width follows the area of
# its cells at SIDE_DENSITY, plus the column of the edge banks and their
# keep-out, which holds no rows. SIDE_FENCES gives each side with its units,
# such as west:fab_input,input_crossing.
source $::env(FLOW_SCRIPTS)/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {$::env(MACRO_KEEPOUT) * $dbu}]
set core [$block getCoreArea]
set members [assign_units $block]

proc macro_box {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "sides: no macro $name"
    }
    return [$inst getBBox]
}

proc cells_of {members units} {
    set cells {}
    foreach unit $units {
        if {![dict exists $members $unit]} {
            error "sides: no cells of unit $unit"
        }
        lappend cells {*}[dict get $members $unit]
    }
    return $cells
}

proc area_of {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# middle of the pins on an edge
proc pin_middle {block side} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {($side eq "west" && [regexp {^(guide|tof)_} $name]) || ($side eq "east" && [regexp {^depth_} $name])} {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                if {$low eq "" || [$box yMin] < $low} {
                    set low [$box yMin]
                }
                if {$high eq "" || [$box yMax] > $high} {
                    set high [$box yMax]
                }
            }
        }
    }
    if {$low eq ""} {
        error "sides: no pins on the $side edge"
    }
    expr {($low + $high) / 2}
}

set bottom [expr {[[macro_box $block {u_solver.u_depth_store.g_bank[4].u_sram.u_macro}] yMax] + $keepout}]
set top [expr {[[macro_box $block {u_solver.u_depth_store.g_bank[0].u_sram.u_macro}] yMin] - $keepout}]
set west_column [expr {[[macro_box $block {u_solver.u_edge_store.g_bank[0].u_sram.u_macro}] xMax] + $keepout - [$core xMin]}]
set east_column [expr {[$core xMax] - [[macro_box $block {u_solver.u_edge_store.g_bank[2].u_sram.u_macro}] xMin] + $keepout}]

foreach fence $::env(SIDE_FENCES) {
    lassign [split $fence :] side units
    set cells [cells_of $members [split $units ,]]
    if {$::env(SIDE_HEIGHT) > 0} {
        set middle [pin_middle $block $side]
        set half [expr {$::env(SIDE_HEIGHT) * $dbu / 2}]
        set y0 [expr {max($bottom, $middle - $half)}]
        set y1 [expr {min($top, $middle + $half)}]
    } else {
        set y0 $bottom
        set y1 $top
    }
    set width [expr {[set ${side}_column] + [area_of $cells] / ($::env(SIDE_DENSITY) * ($y1 - $y0))}]
    if {$side eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 [$core xMax]
        set x0 [expr {$x1 - $width}]
    }
    set region [odb::dbRegion_create $block $side]
    odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
    set group [odb::dbGroup_create $region $side]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "sides: %s, %d cells of %s in %.0f x %.0f um at (%.0f, %.0f)" $side [llength $cells] $units \
        [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
}
