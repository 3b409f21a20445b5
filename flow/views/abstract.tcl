read_db $::env(VIEW_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The writer obstructs the whole outline on every layer in use, over the pins
# too. The obstruction is written again with a cut around each pin shape on its
# layer, the layer's spacing to a wide shape all round and open to the nearest
# die edge, so that a chip router can reach the signal pins and drop TopVia2
# onto the supply straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set wide [expr {min($die_x1 - $die_x0, $die_y1 - $die_y0)}]

set cuts [dict create]
set pin_shapes 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            # spacing to a wide shape over a run as long as the cut
            set length [expr {max($x1 - $x0, $y1 - $y0) + [$layer getSpacing]}]
            set spacing [$layer getSpacing $wide $length]

            set x0 [expr {$x0 - $spacing}]
            set y0 [expr {$y0 - $spacing}]
            set x1 [expr {$x1 + $spacing}]
            set y1 [expr {$y1 + $spacing}]
            set reach [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
            switch $edge {
                west {set x0 $die_x0}
                east {set x1 $die_x1}
                south {set y0 $die_y0}
                north {set y1 $die_y1}
            }
            set x0 [expr {max($x0, $die_x0)}]
            set y0 [expr {max($y0, $die_y0)}]
            set x1 [expr {min($x1, $die_x1)}]
            set y1 [expr {min($y1, $die_y1)}]
            dict lappend cuts [$layer getName] [list $x0 $y0 $x1 $y1]
            incr pin_shapes
        }
    }
}

# Each layer's obstruction is the outline less its cuts, in vertical slabs
# between the cuts' x edges. Neighbouring slabs with the same free spans are
# joined into one rectangle.
proc free_rectangles {die cuts} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    set edges [list $die_x0 $die_x1]
    foreach cut $cuts {
        lappend edges [lindex $cut 0] [lindex $cut 2]
    }
    set edges [lsort -integer -unique $edges]

    set rectangles {}
    set open_x0 {}
    set open_spans {}
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set x0 [lindex $edges [expr {$i - 1}]]
        set x1 [lindex $edges $i]
        set covered {}
        foreach cut $cuts {
            if {[lindex $cut 0] <= $x0 && [lindex $cut 2] >= $x1} {
                lappend covered [list [lindex $cut 1] [lindex $cut 3]]
            }
        }
        set spans {}
        set y $die_y0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $y} {
                lappend spans [list $y $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $die_y1} {
            lappend spans [list $y $die_y1]
        }

        if {$spans eq $open_spans} {
            continue
        }
        foreach span $open_spans {
            lappend rectangles [list $open_x0 [lindex $span 0] $x0 [lindex $span 1]]
        }
        set open_x0 $x0
        set open_spans $spans
    }
    foreach span $open_spans {
        lappend rectangles [list $open_x0 [lindex $span 0] $die_x1 [lindex $span 1]]
    }
    return $rectangles
}

proc microns {value dbu} {
    set text [format %.3f [expr {double($value) / $dbu}]]
    return [regsub {\.?0+$} $text {}]
}

set handle [open $::env(VIEW_LEF)]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $::env(VIEW_LEF)"
}

set dbu [$block getDbUnitsPerMicron]
set obstruction [list "  OBS"]
set layers {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        continue
    }
    set layer_cuts {}
    if {[dict exists $cuts $name]} {
        set layer_cuts [dict get $cuts $name]
    }
    set rectangles [free_rectangles [list $die_x0 $die_y0 $die_x1 $die_y1] $layer_cuts]
    lappend obstruction "    LAYER $name ;"
    foreach rectangle $rectangles {
        lappend obstruction "     RECT  [join [lmap value $rectangle {microns $value $dbu}]] ;"
    }
    lappend layers "$name [llength $layer_cuts] cuts, [llength $rectangles] rectangles"
}
lappend obstruction "  END"

set handle [open $::env(VIEW_LEF) w]
puts -nonewline $handle [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstruction [lrange $lines [expr {$end + 1}] end]] "\n"]
close $handle
puts "abstract: obstruction cut back around $pin_shapes pin shapes: [join $layers {; }]"

# netlist without fill and decap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
puts "netlist: leaving out [join $physical_only {, }]"
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)
