# Spare cells for changes in metal alone. SPARE_GRID gives the columns and
# rows of groups over the core, and SPARE_CELLS a name and cell for each
# member of a group. A group whose point falls on an SRAM or its halo moves to
# the nearest free point. Inputs are tied by the group's own tie cells, eight
# pins to a cell, and outputs stay open. Spare flops shift in the chains of
# core_clk, on a branch behind a clock gate that only scan_en opens.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set fanout_limit 8
lassign $::env(SPARE_GRID) columns rows
set halo [expr {int(($::env(MACRO_KEEPOUT) + 10) * [$block getDbUnitsPerMicron])}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}

# SRAMs with their halos
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc free_point {x y blocked core} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            foreach option [lsort -integer -index 0 $options] {
                lassign $option distance new_x new_y
                if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
                    set x $new_x
                    set y $new_y
                    set moved 1
                    break
                }
            }
        }
        if {!$moved} {
            return [list $x $y]
        }
    }
    error "spares: no free point near $x $y"
}

# spare clock branch
set core_clock [net_of_port $block core_clk]
set scan_enable [net_of_port $block scan_en]
# Both enables of the branch's gate are on scan_en. A gate enable tied low
# would leave the branch unclocked in shift mode too, for the timer.
set gate [odb::dbInst_create $block [master_of sg13g2_slgcp_1] spare_clock_gate]
set spare_clock [odb::dbNet_create $block spare_clock]
[$gate findITerm GATE] connect $scan_enable
[$gate findITerm SCE] connect $scan_enable
[$gate findITerm CLK] connect $core_clock
[$gate findITerm GCLK] connect $spare_clock
lassign [free_point [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] $blocked $core] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED

# groups
set spare_flops {}
set counts [dict create]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [format "spare_%02d_%02d" $row $column]
        set x [expr {[$core xMin] + int(($column + 0.5) * $pitch_x)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $pitch_y)}]
        lassign [free_point $x $y $blocked $core] x y

        # members in two rows about the point
        set members {}
        set offset 0
        set line 0
        foreach {member cell} $::env(SPARE_CELLS) {
            set inst [odb::dbInst_create $block [master_of $cell] "${group}_$member"]
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
            $inst setPlacementStatus PLACED
            incr offset $width
            if {$line == 0 && $offset > 20000} {
                set line 1
                set offset 0
            }
            lappend members $inst
            dict incr counts $cell
        }

        # input pins, a flop's reset first so that it goes high
        set pins {}
        foreach inst $members {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                set pins [linsert $pins 0 [$inst findITerm RESET_B] [$inst findITerm D]]
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm CLK] connect $spare_clock
                lappend spare_flops $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins $iterm
                }
            }
        }

        # tie cells
        set tie_count 0
        for {set first 0} {$first < [llength $pins]} {incr first $fanout_limit} {
            set cell [expr {$first == 0 ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$first == 0 ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $block [master_of $cell] "${group}_tie$tie_count"]
            set net [odb::dbNet_create $block "${group}_tie${tie_count}_net"]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $fanout_limit - 1}]] {
                $iterm connect $net
            }
            $tie setLocation [expr {$x - [[$tie getMaster] getWidth] * ($tie_count + 1)}] $y
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            dict incr counts $cell
            incr tie_count
        }
        foreach inst $members {
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
}

# Each spare flop joins the core_clk chain of its nearest flop, right after
# it. Chains of fab_clk come first among the scan ports.
set sdc [open $::env(PROJECT_DIR)/constraints/common.sdc]
regexp -line {^set fab_scan_chains (\d+)} [read $sdc] -> fab_chains
close $sdc
set chain_limit 500
set bin_size 100000
set links [dict create]
set chain_length [dict create]
# the next scan input along a chain, through repair buffers
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return ""
}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain < $fab_chains} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {[set next [next_scan_input $net]] ne ""} {
        incr length
        set inst [$next getInst]
        set net [[$inst findITerm Q] getNet]
        if {[next_scan_input $net] ne ""} {
            lassign [$inst getLocation] x y
            dict lappend links "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $inst $chain]
        }
    }
    dict set chain_length $chain $length
}

set inserted 0
foreach spare $spare_flops {
    lassign [$spare getLocation] x y
    set best ""
    for {set reach 0} {$best eq "" && $reach < 10} {incr reach} {
        set best_distance -1
        for {set bx [expr {$x / $bin_size - $reach}]} {$bx <= $x / $bin_size + $reach} {incr bx} {
            for {set by [expr {$y / $bin_size - $reach}]} {$by <= $y / $bin_size + $reach} {incr by} {
                if {![dict exists $links "$bx,$by"]} {
                    continue
                }
                foreach link [dict get $links "$bx,$by"] {
                    lassign $link inst chain
                    if {[dict get $chain_length $chain] >= $chain_limit} {
                        continue
                    }
                    lassign [$inst getLocation] lx ly
                    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best_distance $distance
                        set best $link
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no chain near [$spare getName]"
    }
    lassign $best inst chain
    set next [next_scan_input [[$inst findITerm Q] getNet]]
    set net [$next getNet]
    $next disconnect
    [$spare findITerm SCD] connect $net
    set output [odb::dbNet_create $block "[$spare getName]__q"]
    [$spare findITerm Q] connect $output
    $next connect $output
    dict incr chain_length $chain
    incr inserted
}

set total 0
foreach cell [lsort [dict keys $counts]] {
    puts "spares: [dict get $counts $cell] $cell"
    incr total [dict get $counts $cell]
}
puts "spares: $total cells in [expr {$columns * $rows}] groups, $inserted flops in the core_clk chains"
puts "spares: longest core_clk chain [tcl::mathfunc::max {*}[dict values $chain_length]] flops"
