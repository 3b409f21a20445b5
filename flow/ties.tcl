# Every flop of the kit has a reset pin, so synthesis ties the pin of each
# register without reset to one tie-high cell. Buffered across the die, that
# net took over 4,000 repair cells. Each group of eight such pins, consecutive
# along a Hilbert curve over the core, gets its own tie cell at its centre.
set block [ord::get_db_block]
set fanout_limit 8
set core [$block getCoreArea]
set order 10
set cell_size [expr {max([$core dx], [$core dy]) / double(1 << $order) + 1}]

proc curve_index {x y order} {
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

# tie nets over the fan-out limit
set wide {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > $fanout_limit} {
                lappend wide [list $inst $net [[$iterm getMTerm] getName]]
            }
        }
    }
}

set created 0
set removed 0
foreach entry $wide {
    lassign $entry tie net output
    set master [$tie getMaster]
    if {[llength [$net getBTerms]] > 0} {
        puts "ties: [$net getName] reaches a port and is left as it is"
        continue
    }

    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set x [expr {int(($x - [$core xMin]) / $cell_size)}]
        set y [expr {int(($y - [$core yMin]) / $cell_size)}]
        lappend pins [list [curve_index [expr {max(0, $x)}] [expr {max(0, $y)}] $order] $iterm]
    }
    set pins [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]

    set base [$net getName]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout_limit} {
        set group [lrange $pins $first [expr {$first + $fanout_limit - 1}]]
        set name "${base}_tie$created"
        # a net never takes its cell's name: a Verilog netlist has one name space
        set local [odb::dbNet_create $block "${name}_net"]
        set cell [odb::dbInst_create $block $master $name]
        [$cell findITerm $output] connect $local
        set x_sum 0
        set y_sum 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
            $iterm disconnect
            $iterm connect $local
        }
        $cell setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $cell setPlacementStatus PLACED
        incr created
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
}
puts "ties: $removed tie nets over $fanout_limit loads split into $created local tie cells"
