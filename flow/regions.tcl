source $::env(FLOW_SCRIPTS)/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {$::env(MACRO_KEEPOUT) * $dbu}]

proc macro_box {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "regions: no macro $name"
    }
    return [$inst getBBox]
}

proc add_region {block name x0 y0 x1 y1 cells} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "regions: %-12s %6d cells in %.0f x %.0f um at (%.0f, %.0f)" $name [llength $cells] \
        [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
}

set members [assign_units $block]
if {[info exists ::env(LANE_FEEDERS)]} {
    puts "regions: [attach_to_lanes $block $::env(LANE_FEEDERS)] registers of $::env(LANE_FEEDERS) join the lane they feed"
    set members [unit_members $block]
}

# Lanes 2j and 2j+1 sit side by side under depth bank j, and lanes 8+2j and
# 9+2j over bank 4+j, in four equal columns between the edge banks'
# keep-outs. Each lane row is LANE_ROW_HEIGHT tall from the depth banks'
# keep-out, and the other units take the band between the rows. The layout
# tool keeps other cells out of a region, so it acts as a fence.
set west [expr {[[macro_box $block {u_solver.u_edge_store.g_bank[0].u_sram.u_macro}] xMax] + $keepout}]
set east [expr {[[macro_box $block {u_solver.u_edge_store.g_bank[2].u_sram.u_macro}] xMin] - $keepout}]
set north_top [expr {[[macro_box $block {u_solver.u_depth_store.g_bank[0].u_sram.u_macro}] yMin] - $keepout}]
set south_bottom [expr {[[macro_box $block {u_solver.u_depth_store.g_bank[4].u_sram.u_macro}] yMax] + $keepout}]
set row_height [expr {$::env(LANE_ROW_HEIGHT) * $dbu}]
set lane_width [expr {($east - $west) / 8.0}]

for {set lane 0} {$lane < 16} {incr lane} {
    set x0 [expr {$west + ($lane % 8) * $lane_width}]
    if {$lane < 8} {
        set y0 [expr {$north_top - $row_height}]
    } else {
        set y0 $south_bottom
    }
    add_region $block lane$lane $x0 $y0 [expr {$x0 + $lane_width}] [expr {$y0 + $row_height}] [dict get $members lane$lane]
}
