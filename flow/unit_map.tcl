set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF_IN)

source [file dirname [info script]]/units.tcl
set block [ord::get_db_block]
set members [assign_units $block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
    global dbu
    return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set map [open $::env(MAP_OUT) w]
puts $map "die [box_um [$block getDieArea]]"
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $map "pin [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
        }
    }
}

set unit_cells [dict create]
dict for {unit cells} $members {
    foreach inst $cells {
        dict set unit_cells [$inst getId] $unit
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $map "macro [$inst getName] [box_um [$inst getBBox]]"
    } elseif {[$master getType] eq "CORE"} {
        set id [$inst getId]
        set unit [expr {[dict exists $unit_cells $id] ? [dict get $unit_cells $id] : "other"}]
        puts $map "cell $unit [box_um [$inst getBBox]]"
    }
}
close $map

# signal nets between units, the lanes counted as one
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set unit sram
        } elseif {[dict exists $unit_cells [$inst getId]]} {
            set unit [regsub {^lane\d+$} [dict get $unit_cells [$inst getId]] lanes]
        } else {
            set unit other
        }
        if {$unit ni $units} {
            lappend units $unit
        }
    }
    if {[llength $units] > 1} {
        dict incr nets [join [lsort $units] " + "]
    }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $nets]
foreach {units count} [lrange $ranked 0 23] {
    puts [format "unit nets: %6d  %s" $count $units]
}
puts "unit map: [llength [$block getInsts]] instances written to $::env(MAP_OUT)"
