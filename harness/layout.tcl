read_lef $::env(HARNESS_TECH_LEF)
read_lef $::env(HARNESS_CELL_LEF)
read_lef $::env(HARNESS_LEF)

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster dup]
if {$master eq "NULL"} {
    puts "harness: FAIL $::env(HARNESS_LEF) has no macro dup"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set failures {}

proc stop_on_failures {failures} {
    foreach failure $failures {
        puts "harness: FAIL $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# strict overlap, so that shapes which only touch pass
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc obstructed {obstructions layer box} {
    if {[dict exists $obstructions $layer]} {
        foreach obstruction [dict get $obstructions $layer] {
            if {[overlaps $obstruction $box]} {
                return 1
            }
        }
    }
    return 0
}

proc edges_touched {box width height} {
    lassign $box x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} {
        lappend edges west
    }
    if {$x1 == $width} {
        lappend edges east
    }
    if {$y0 == 0} {
        lappend edges south
    }
    if {$y1 == $height} {
        lappend edges north
    }
    return $edges
}

# abstract against the floorplan's pin sides and layers, first match wins
set sides {
    {guide_* tof_*} west Metal3
    {depth_*} east Metal3
    {*} south Metal2
}
set supply_layer TopMetal1
set chip_layers {TopMetal2 TopVia2}

proc floorplan_side {sides name} {
    foreach {patterns side layer} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $side $layer]
            }
        }
    }
}

set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer in $chip_layers} {
        lappend failures "the abstract obstructs $layer, which belongs to the chip"
    }
}

set signal_pins 0
set supply_straps 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            set layer [lindex $shape 0]
            if {$layer ne $supply_layer} {
                lappend failures "supply pin $name has a shape on $layer, not $supply_layer"
            } elseif {[obstructed $obstructions $layer [lrange $shape 1 end]]} {
                lappend failures "supply pin $name lies under the $layer obstruction at x = [microns [lindex $shape 1]] um"
            } elseif {[lindex $shape 2] == 0 && [lindex $shape 4] == $height} {
                incr supply_straps
            }
        }
        continue
    }

    incr signal_pins
    lassign [floorplan_side $sides $name] side wanted_layer
    if {[llength $shapes] != 1} {
        lappend failures "pin $name has [llength $shapes] shapes, not one"
        continue
    }
    set layer [lindex $shapes 0 0]
    set box [lrange [lindex $shapes 0] 1 end]
    set touched [edges_touched $box $width $height]
    if {$touched ne [list $side]} {
        set found [expr {[llength $touched] ? "the [join $touched { and }] edge" : "no edge"}]
        lappend failures "pin $name touches $found, not the $side edge"
    }
    if {$layer ne $wanted_layer} {
        lappend failures "pin $name is on $layer, not $wanted_layer"
    }

    # the pin itself and its way in from the edge, a spacing wide on each side
    lassign $box x0 y0 x1 y1
    set spacing [[$tech findLayer $layer] getSpacing]
    switch $side {
        west {set channel [list 0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]}
        east {set channel [list $x0 [expr {$y0 - $spacing}] $width [expr {$y1 + $spacing}]]}
        south {set channel [list [expr {$x0 - $spacing}] 0 [expr {$x1 + $spacing}] $y1]}
        north {set channel [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $height]}
    }
    if {[obstructed $obstructions $layer $box]} {
        lappend failures "pin $name lies under the $layer obstruction"
    } elseif {[obstructed $obstructions $layer $channel]} {
        lappend failures "pin $name has no clear way in from the $side edge on $layer"
    }
}
if {$supply_straps == 0} {
    lappend failures "the abstract has no supply strap across the block on $supply_layer"
}

stop_on_failures $failures
puts "harness: abstract dup [microns $width] x [microns $height] um, $signal_pins signal pins on their sides\
    with a clear way in, $supply_straps supply straps clear on $supply_layer"

# netlist and both corners
define_corners slow fast
read_liberty -corner slow $::env(HARNESS_SLOW_CELL_LIB)
read_liberty -corner slow $::env(HARNESS_SLOW_MODEL)
read_liberty -corner fast $::env(HARNESS_FAST_CELL_LIB)
read_liberty -corner fast $::env(HARNESS_FAST_MODEL)
read_verilog $::env(HARNESS_NETLIST)
link_design harness
source $::env(HARNESS_PORTS)
source $::env(HARNESS_BUDGETS)
source [file join [file dirname [info script]] split.tcl]

# The block stands a margin in from the die's edges, at a multiple of the
# signal layers' pitches, so that its pins lie on the tracks of
# flow/tracks.tcl, which the harness shares with the block.
set signal_layers {Metal2 Metal3 Metal4 Metal5}
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set step_x 1
set step_y 1
foreach name $signal_layers {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "VERTICAL"} {
        set step_x [expr {$step_x * $pitch / [gcd $step_x $pitch]}]
    } else {
        set step_y [expr {$step_y * $pitch / [gcd $step_y $pitch]}]
    }
}
set margin [expr {100 * $dbu}]
set halo [expr {10 * $dbu}]
set origin_x [expr {int(ceil(double($margin) / $step_x)) * $step_x}]
set origin_y [expr {int(ceil(double($margin) / $step_y)) * $step_y}]
set die_width [expr {2 * $origin_x + $width}]
set die_height [expr {2 * $origin_y + $height}]

set site [[$db findMaster sg13g2_dfrbp_1] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x [expr {int(ceil(10.0 * $dbu / $site_width)) * $site_width}]
set core_y [expr {int(ceil(10.0 * $dbu / $row_height)) * $row_height}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_x] [microns $core_y] [microns [expr {$die_width - $core_x}]] \
        [microns [expr {$die_height - $core_y}]]]
source $::env(HARNESS_TRACKS)

set block [ord::get_db_block]
set macro [$block findInst u_dup]
$macro setOrient R0
$macro setOrigin $origin_x $origin_y
$macro setPlacementStatus FIRM
cut_rows -halo_width_x [microns $halo] -halo_width_y [microns $halo]
puts "harness: die [microns $die_width] x [microns $die_height] um, block at ([microns $origin_x], [microns $origin_y]) um,\
    [llength [$block getRows]] rows around it"

# Power grid. TopMetal2 straps cross the whole die and feed the block's
# TopMetal1 straps through TopVia2, and the rows through the harness's own
# TopMetal1 straps beside the block.
set tm2_width [expr {$::env(HARNESS_TM2_WIDTH) * 1.0}]
set tm2_spacing [expr {$::env(HARNESS_TM2_SPACING) * 1.0}]
set tm2_pitch [expr {$::env(HARNESS_TM2_PITCH) * 1.0}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 36.0 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset [expr {$tm2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
define_pdn_grid -name block -macro -instances u_dup
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# every supply strap of the block fed by TopVia2 from its own net
proc via_layers {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set straps {}
foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMin] == 0 && [$box yMax] == $height} {
                lappend straps [list $net [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
            }
        }
    }
}
set feeds {}
set tm2_shapes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                if {[via_layers $sbox] eq {TopMetal1 TopMetal2}} {
                    lappend feeds [list $net [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                }
            } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend tm2_shapes [list $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set fewest {}
set widest_gap 0
foreach strap $straps {
    lassign $strap net x0 y0 x1 y1
    set along {}
    foreach feed $feeds {
        lassign $feed feed_net x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            if {$feed_net ne $net} {
                lappend failures "a $feed_net via lands on a $net strap at ([microns $x], [microns $y]) um"
            }
            lappend along $y
        }
    }
    if {[llength $along] == 0} {
        lappend failures "the $net strap at x = [microns $x0] um is not fed"
        continue
    }
    set along [lsort -integer $along]
    for {set i 1} {$i < [llength $along]} {incr i} {
        set widest_gap [expr {max($widest_gap, [lindex $along $i] - [lindex $along [expr {$i - 1}]])}]
    }
    if {$fewest eq "" || [llength $along] < $fewest} {
        set fewest [llength $along]
    }
}
if {[llength $straps] == 0} {
    lappend failures "the block has no supply straps in the harness"
}

# The kit's rule TM2.bR: TopMetal2 lines 5 um apart where one is wider than
# 5 um and they run side by side for over 50 um.
set tm2_wide [expr {5 * $dbu}]
set tm2_run [expr {50 * $dbu}]
set tm2_space [expr {5 * $dbu}]
set tm2_closest {}
for {set i 0} {$i < [llength $tm2_shapes]} {incr i} {
    lassign [lindex $tm2_shapes $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $tm2_shapes]} {incr j} {
        lassign [lindex $tm2_shapes $j] net_b bx0 by0 bx1 by1
        set wider [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$wider <= $tm2_wide} {
            continue
        }
        foreach {run gap} [list $run_x $gap_y $run_y $gap_x] {
            if {$run > $tm2_run && $gap >= 0} {
                if {$tm2_closest eq "" || $gap < $tm2_closest} {
                    set tm2_closest $gap
                }
                if {$gap < $tm2_space} {
                    lappend failures "TM2.bR: $net_a and $net_b TopMetal2 lines [microns $gap] um apart over [microns $run] um\
                        at ([microns [expr {max($ax0, $bx0)}]], [microns [expr {min($ay1, $by1)}]]) um"
                }
            }
        }
    }
}

stop_on_failures $failures
puts "harness: grid feeds all [llength $straps] supply straps of the block, $fewest or more TopVia2 feeds each,\
    at most [microns $widest_gap] um apart"
if {$tm2_closest eq ""} {
    puts "harness: TM2.bR holds on [llength $tm2_shapes] TopMetal2 shapes, no wide lines run side by side"
} else {
    puts "harness: TM2.bR holds on [llength $tm2_shapes] TopMetal2 shapes, the closest wide lines that run side by side\
        are [microns $tm2_closest] um apart"
}

# top-level ports on the die edge facing the block pin that they drive
set macro_box [$macro getBBox]
proc pin_side {box macro_box} {
    set reach [dict create west [expr {[lindex $box 0] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [lindex $box 2]}] \
        south [expr {[lindex $box 1] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [lindex $box 3]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
}
proc pin_box {macro pin} {
    set box [[$macro findITerm $pin] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc pin_layer {master pin} {
    return [[[lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

foreach port $harness_ports {
    lassign $port pin direction kind clocks net
    if {$kind ne "top"} {
        continue
    }
    set box [pin_box $macro $pin]
    set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    switch [pin_side $box $macro_box] {
        west {set location [list 0 [microns $centre_y]]}
        east {set location [list [microns $die_width] [microns $centre_y]]}
        south {set location [list [microns $centre_x] 0]}
        north {set location [list [microns $centre_x] [microns $die_height]]}
    }
    place_pin -pin_name $net -layer [pin_layer $master $pin] -location $location -force_to_die_boundary
}

# each register just outside the halo beside its block pin, with its input
# driver between them and its tie cell further out
foreach port $harness_ports {
    lassign $port pin direction kind clocks net
    if {$kind ne "register"} {
        continue
    }
    set name [harness_register $direction $net]
    set cells {}
    foreach cell [list ${name}_driver $name ${name}_tie] {
        set inst [$block findInst $cell]
        if {$inst ne "NULL"} {
            lappend cells $inst
        }
    }
    set box [pin_box $macro $pin]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set side [pin_side $box $macro_box]
    switch $side {
        west {set x [expr {[$macro_box xMin] - $halo}]}
        east {set x [expr {[$macro_box xMax] + $halo}]}
        south {set y [expr {[$macro_box yMin] - $halo}]}
        north {set y [expr {[$macro_box yMax] + $halo}]}
    }
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        switch $side {
            west {
                set x [expr {$x - $cell_width}]
                $inst setLocation $x $y
            }
            east {
                $inst setLocation $x $y
                set x [expr {$x + $cell_width}]
            }
            south {
                set y [expr {$y - $row_height}]
                $inst setLocation $x $y
            }
            north {
                $inst setLocation $x $y
                set y [expr {$y + $row_height}]
            }
        }
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement

# electrical repair at both corners on estimated wires
read_sdc $::env(HARNESS_SDC)
source $::env(HARNESS_RC)
estimate_parasitics -placement
repair_design
detailed_placement

# clock trees, balanced against the block's own insertion delay from its models
clock_tree_synthesis -sink_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# A capturing register beside the pin may have too little delay in front of
# it to keep the harness's side of an output's hold budget, since the block may
# change the output as early as that budget allows. Each capturing register's
# hold uncertainty is raised by the time that the block's output comes later
# than that, so that repair pads its input as if it came that early.
set references [register_references min]
foreach port $harness_ports {
    lassign $port pin direction kind clock net
    if {$kind ne "register" || $direction ne "output"} {
        continue
    }
    set register [harness_register $direction $net]
    set end [lindex [find_timing_paths -through [get_pins u_dup/$pin] -to [get_pins $register/D] -path_delay min] 0]
    set split [split_time output hold [port_budget $pin output $clock] $clock [dict get $references $clock]]
    set later [expr {[pin_arrival $end u_dup/$pin] - $split}]
    if {$later > 0} {
        set_clock_uncertainty -hold [expr {$hold_uncertainty($clock) + $later}] [get_pins $register/CLK]
    }
}
repair_timing -setup -hold -max_buffer_percent 100
detailed_placement
check_placement

# routing
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
global_route
estimate_parasitics -global_routing
repair_timing -setup -hold -max_buffer_percent 100
detailed_placement
global_route -start_incremental
global_route -end_incremental
set report $::env(HARNESS_OUT)/route_drc.rpt
file delete -force $report
detailed_route -output_drc $report

# every signal net with two or more pins has wires, and the router left no violations
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
if {![file exists $report]} {
    stop_on_failures [list "the router wrote no report of violations ($report)"]
}
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas]
puts "harness: routed $routed nets, [llength $unrouted] unrouted, $violations routing violations,\
    $antennas antenna violations"
if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
if {$violations} {
    lappend failures "routing violations: $violations, see $report"
}
if {$antennas} {
    lappend failures "antenna violations: $antennas"
}

# both grids whole, from the harness's TopMetal2 pins to every cell and the block
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "the $net grid is not whole ($message)"
    }
}

write_def $::env(HARNESS_OUT)/harness.def
stop_on_failures $failures
puts "harness: every net routed, both grids whole"

# wires for the timing sessions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HARNESS_OUT)/harness.spef
