set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# banks by master, in order of their bank index
proc banks {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} [$inst getName]] -> index]} {
            error "macros: no bank index in [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# lower left corner on the site grid, so that the grid's vias land on the manufacturing grid
proc place {block inst orient x y} {
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set x [expr {[$core xMin] + int(($x - [$core xMin]) / $step_x) * $step_x}]
    if {$y != [$core yMax] - [[$inst getMaster] getHeight]} {
        set y [expr {[$core yMin] + int(($y - [$core yMin]) / $step_y) * $step_y}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set depth_banks [banks $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set edge_banks [banks $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $depth_banks] != 8 || [llength $edge_banks] != 4} {
    error "macros: expected 8 depth and 4 edge banks, found [llength $depth_banks] and [llength $edge_banks]"
}

# depth banks: 0 to 3 along the north edge, 4 to 7 mirrored along the south edge
set depth_master [[lindex $depth_banks 0] getMaster]
set depth_width [$depth_master getWidth]
set depth_height [$depth_master getHeight]
set depth_gap [expr {([$core dx] - 4 * $depth_width) / 3.0}]
if {$depth_gap < 2 * $::env(MACRO_KEEPOUT) * $dbu} {
    error "macros: core too narrow for four depth banks a row"
}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[$core xMin] + $column * ($depth_width + $depth_gap)}]
    place $block [lindex $depth_banks $column] R0 $x [expr {[$core yMax] - $depth_height}]
    place $block [lindex $depth_banks [expr {$column + 4}]] MX $x [$core yMin]
}

# edge banks turned to face the core, stacked on the west and east edges
set edge_master [[lindex $edge_banks 0] getMaster]
set edge_width [$edge_master getHeight]
set edge_height [$edge_master getWidth]
set band_bottom [expr {[$core yMin] + $depth_height}]
set band_top [expr {[$core yMax] - $depth_height}]
# The gap between a side's two banks holds that side's pins. It is at least
# EDGE_PIN_GAP, and the gaps above and below give way to it down to two
# keep-outs.
set free [expr {$band_top - $band_bottom - 2 * $edge_height}]
set least [expr {2 * $::env(MACRO_KEEPOUT) * $dbu}]
set pin_gap [expr {max($free / 3.0, $::env(EDGE_PIN_GAP) * $dbu)}]
set edge_gap [expr {($free - $pin_gap) / 2.0}]
if {$edge_gap < $least} {
    error "macros: core too low for two stacked edge banks a side"
}
set upper_y [expr {$band_top - $edge_gap - $edge_height}]
set lower_y [expr {$band_bottom + $edge_gap}]
place $block [lindex $edge_banks 0] R90 [$core xMin] $upper_y
place $block [lindex $edge_banks 1] R90 [$core xMin] $lower_y
place $block [lindex $edge_banks 2] R270 [expr {[$core xMax] - $edge_width}] $upper_y
place $block [lindex $edge_banks 3] R270 [expr {[$core xMax] - $edge_width}] $lower_y

foreach inst [concat $depth_banks $edge_banks] {
    set box [$inst getBBox]
    puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
