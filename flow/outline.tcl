set block [ord::get_db_block]
set db [ord::get_db]

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^sg13g2_df} $name sg13g2_sdf twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# core from utilisation and aspect, snapped to sites and rows
set utilisation [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT_TARGET)
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($aspect * $height / $site_width)}]
set width [expr {$sites * $site_width}]

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), utilisation %.2f%%" \
    $cell_area $macro_area $width $height $rows [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
