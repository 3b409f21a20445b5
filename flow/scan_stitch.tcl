set block [ord::get_db_block]
set chain_limit 500

# the split of chains between the clocks is the constraints' own
set sdc [open $::env(PROJECT_DIR)/constraints/common.sdc]
set found [regexp -line {^set fab_scan_chains (\d+)} [read $sdc] -> fab_chains]
close $sdc
if {!$found} {
    error "scan: constraints name no fab_scan_chains"
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

# clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by $cell"
        }
    }
}

# position along a Hilbert curve over the core, so that cut pieces stay compact
proc hilbert {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set size [expr {$side >> 1}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set right [expr {($x & $size) > 0}]
        set up [expr {($y & $size) > 0}]
        set index [expr {$index + $size * $size * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set core [$block getCoreArea]
set order 10
set cell_size [expr {max([$core dx], [$core dy]) / double(1 << $order) + 1}]
set flops [dict create fab_clk {} core_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from $clock"
    }
    lassign [$inst getLocation] x y
    set x [expr {int(($x - [$core xMin]) / $cell_size)}]
    set y [expr {int(($y - [$core yMin]) / $cell_size)}]
    dict lappend flops $clock [list [hilbert $x $y $order] $inst]
}

# chain ends are never a synchroniser's first stage
proc first_stage {inst} {
    regexp {\.stage1[\[$]} [$inst getName]
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc stitch {block chain members} {
    while {[first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set input [$scan_in getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $input
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $input
        set input [net_of $block [$inst findITerm Q] "[$inst getName]__q"]
    }

    # the port leaves its tie cell for the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set readers [llength [$tied getBTerms]]
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $input
}

set chain 0
foreach {clock count} [list fab_clk $fab_chains core_clk [expr {$chains - $fab_chains}]] {
    set ordered [lmap entry [lsort -integer -index 0 [dict get $flops $clock]] {lindex $entry 1}]
    set total [llength $ordered]
    if {$total > $count * $chain_limit} {
        error "scan: $total flops on $clock need more than $count chains"
    }
    for {set piece 0} {$piece < $count} {incr piece} {
        set first [expr {$piece * $total / $count}]
        set last [expr {($piece + 1) * $total / $count - 1}]
        stitch $block $chain [lrange $ordered $first $last]
        puts "scan: chain $chain on $clock, [expr {$last - $first + 1}] flops"
        incr chain
    }
}
