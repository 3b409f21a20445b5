set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)
set strap_pitch $::env(IR_STRAP_PITCH)
set strap_width $::env(IR_STRAP_WIDTH)
file mkdir $out
set started [clock seconds]

# slow corner, workload activity
foreach lib $::env(IR_LIBERTY) {
    read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
tee -variable annotation [list read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)]

set saif_entries 0
set saif [open $::env(IR_SAIF)]
while {[gets $saif line] >= 0} {
    incr saif_entries [regexp {\(T0 \d+\)} $line]
}
close $saif
if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated] || $annotated != $saif_entries} {
    error "ir: the activity file gives $saif_entries pins, but [expr {[info exists annotated] ? $annotated : {no count of}}] were annotated"
}
tee -file $out/power.rpt {report_power -digits 6}
puts "ir: $annotated pins annotated from $::env(IR_SAIF)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set nets {VDD VSS}
set volts [dict create VDD $supply VSS 0.0]
foreach net $nets {
    set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net]
}

# Returns the worst drop in volts with its place and instance. The report
# must be complete, and the drop is read from the voltage file, whose values
# carry more digits than the report.
proc analyze {net feed args} {
    global out volts
    set name $out/${feed}_$net
    file delete $name.csv $name.err $name.rpt
    tee -variable report [list analyze_power_grid -net $net -error_file $name.err -voltage_file $name.csv {*}$args]
    set file [open $name.rpt w]
    puts -nonewline $file $report
    close $file
    foreach field {{Worstcase IR drop} {Total power} {Supply voltage}} {
        if {![regexp "$field *: *(\\S+)" $report]} {
            error "ir: the $feed analysis of $net gives no $field, see $name.rpt"
        }
    }
    if {[file exists $name.err] && [file size $name.err] > 0} {
        error "ir: the $feed analysis of $net reports faults in $name.err"
    }
    set nominal [dict get $volts $net]
    set worst {0.0 {} {} {}}
    set pins 0
    set csv [open $name.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-2 end] x y voltage
        if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
            error "ir: unparsed line in $name.csv: $line"
        }
        set drop [expr {abs($voltage - $nominal)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $x $y [lindex $fields 0]]
        }
        incr pins
    }
    close $csv
    if {$pins == 0} {
        error "ir: the $feed analysis of $net gives no pin voltages"
    }
    return $worst
}

# sign-off feed, every TopMetal1 strap a source
foreach net $nets {
    lassign [analyze $net signoff -source_type FULL] drop x y instance
    puts [format "ir: %s %.2f mV (%.3f%%) fed at every TopMetal1 strap as in sign-off, worst at (%.0f, %.0f) um, %s" \
        $net [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $x $y $instance]
}

# TopMetal1 straps of each net
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
foreach net $nets {
    dict set columns $net {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box getWireShapeType] eq "STRIPE"} {
                dict lappend columns $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength [dict get $columns $net]] == 0} {
        error "ir: $net has no TopMetal1 straps"
    }
}

# TopMetal2 pairs, VDD under VSS
# Rule TM2.bR asks 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for over 50 um, as the two straps of a pair do.
set grid [$tech getManufacturingGrid]
set width [expr {round($strap_width * $dbu / (2 * $grid)) * 2 * $grid}]
set gap [expr {$width > 5 * $dbu ? 5 * $dbu : [$tm2 getSpacing]}]
set height [$die dy]
if {$strap_pitch eq "edges"} {
    set bottoms [list [$die yMin] [expr {[$die yMax] - 2 * $width - $gap}]]
} else {
    set pitch [expr {round($strap_pitch * $dbu)}]
    set pairs [expr {int(ceil(double($height) / $pitch))}]
    set first [expr {([$die yMin] + ($height - ($pairs - 1) * $pitch) / 2 - $width - $gap / 2) / $grid * $grid}]
    set bottoms {}
    for {set k 0} {$k < $pairs} {incr k} {
        lappend bottoms [expr {$first + $k * $pitch}]
    }
}
foreach net $nets {
    dict set straps $net {}
}
foreach bottom $bottoms {
    if {$bottom < [$die yMin] || $bottom + 2 * $width + $gap > [$die yMax]} {
        error "ir: a TopMetal2 pair at y = [expr {$bottom / double($dbu)}] um lies outside the block"
    }
    dict lappend straps VDD [list [$die xMin] $bottom [$die xMax] [expr {$bottom + $width}]]
    dict lappend straps VSS [list [$die xMin] [expr {$bottom + $width + $gap}] [$die xMax] [expr {$bottom + 2 * $width + $gap}]]
}

# TopMetal2 width and spacing
# Straps wider than 30 um would need slits in the kit's rules, so that is the
# upper bound. TM2.bR is measured here because the kit's deck was seen to pass
# two 30 um lines 4 um apart.
set shapes [lsort -integer -index 1 [concat [dict get $straps VDD] [dict get $straps VSS]]]
foreach a $shapes b [lrange $shapes 1 end] {
    lassign $a ax0 ay0 ax1 ay1
    if {$ay1 - $ay0 < [$tm2 getWidth] || $ay1 - $ay0 > 30 * $dbu} {
        error "ir: a TopMetal2 strap of [expr {($ay1 - $ay0) / double($dbu)}] um is outside 2 to 30 um"
    }
    if {$b eq ""} {
        continue
    }
    lassign $b bx0 by0 bx1 by1
    set needed [$tm2 getSpacing]
    if {max($ay1 - $ay0, $by1 - $by0) > 5 * $dbu && min($ax1, $bx1) - max($ax0, $bx0) > 50 * $dbu} {
        set needed [expr {max($needed, 5 * $dbu)}]
    }
    if {$by0 - $ay1 < $needed} {
        error "ir: TopMetal2 straps at y = [expr {$ay0 / double($dbu)}] and [expr {$by0 / double($dbu)}] um are [expr {($by0 - $ay1) / double($dbu)}] um apart, [expr {$needed / double($dbu)}] um needed"
    }
}

# TopVia2 array for one crossing, from the kit's via rule
set rule [$tech findViaGenerateRule viagen67]
for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    set layer [$layer_rule getLayer]
    if {$layer eq $cut} {
        set cut_pitch [lindex [$layer_rule getSpacing] 0]
    } elseif {$layer eq $tm1} {
        set tm1_enclosure [lindex [$layer_rule getEnclosure] 0]
    } elseif {$layer eq $tm2} {
        set tm2_enclosure [lindex [$layer_rule getEnclosure] 0]
    }
}
set cut_size [$cut getWidth]
set column_width [lsort -unique [lmap column [concat {*}[dict values $columns]] {expr {[lindex $column 2] - [lindex $column 0]}}]]
if {[llength $column_width] != 1} {
    error "ir: the TopMetal1 straps come in several widths ($column_width), but one via is made for all"
}
set cut_columns [expr {($column_width - 2 * $tm1_enclosure - $cut_size) / $cut_pitch + 1}]
set cut_rows [expr {($width - 2 * $tm2_enclosure - $cut_size) / $cut_pitch + 1}]
if {$cut_columns < 1 || $cut_rows < 1 || $cut_pitch - $cut_size < [$cut getSpacing]} {
    error "ir: no TopVia2 array fits a $column_width by $width crossing"
}
set x_enclosure [expr {($column_width - $cut_columns * $cut_size - ($cut_columns - 1) * ($cut_pitch - $cut_size)) / 2}]
set y_enclosure [expr {($width - $cut_rows * $cut_size - ($cut_rows - 1) * ($cut_pitch - $cut_size)) / 2}]
if {min($x_enclosure, $y_enclosure) < max($tm1_enclosure, $tm2_enclosure)} {
    error "ir: the TopVia2 array leaves less enclosure than rule viagen67 asks"
}
set via [odb::dbVia_create $block chip_feed_topvia2]
$via setViaGenerateRule $rule
set params [$via getViaParams]
$params setCutLayer $cut
$params setBottomLayer $tm1
$params setTopLayer $tm2
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing [expr {$cut_pitch - $cut_size}]
$params setYCutSpacing [expr {$cut_pitch - $cut_size}]
$params setXBottomEnclosure $x_enclosure
$params setYBottomEnclosure $y_enclosure
$params setXTopEnclosure $x_enclosure
$params setYTopEnclosure $y_enclosure
$params setNumCutRows $cut_rows
$params setNumCutCols $cut_columns
$via setViaParams $params

# straps and a via at every crossing with a strap of the same net
set vias 0
foreach net $nets {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set joined {}
    foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        odb::dbSBox_create $wire $tm2 $x0 $y0 $x1 $y1 STRIPE
        set count 0
        foreach column [dict get $columns $net] {
            lassign $column cx0 cy0 cx1 cy1
            if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
                continue
            }
            if {$cx0 < $x0 || $cx1 > $x1 || $cy0 > $y0 || $cy1 < $y1} {
                error "ir: the $net TopMetal1 strap at x = [expr {$cx0 / double($dbu)}] um crosses the TopMetal2 strap at y = [expr {$y0 / double($dbu)}] um only in part"
            }
            odb::dbSBox_create $wire $via [expr {($cx0 + $cx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            incr count
        }
        if {$count == 0} {
            error "ir: the $net TopMetal2 strap at y = [expr {$y0 / double($dbu)}] um crosses no TopMetal1 strap of its net"
        }
        lappend joined $count
        incr vias $count
    }
    puts "ir: $net TopMetal2 straps at y = [lmap strap [dict get $straps $net] {format %.2f [expr {[lindex $strap 1] / double($dbu)}]}] um, with $joined vias"
}
if {$vias == 0} {
    error "ir: no TopVia2 was made"
}
puts "ir: $vias TopVia2 arrays of $cut_rows x $cut_columns cuts"

# chip feed at both ends of every TopMetal2 strap
# Without a source file the analysis was seen to take the TopMetal1 pins as
# sources whatever the source type, so the chip feed is given as a file.
set size [expr {$width / double($dbu)}]
foreach net $nets {
    set sources [open $out/$net.vsrc w]
    foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        puts $sources "[expr {$x0 / double($dbu) + $size / 2}], $y, $size, [dict get $volts $net]"
        puts $sources "[expr {$x1 / double($dbu) - $size / 2}], $y, $size, [dict get $volts $net]"
    }
    close $sources
    dict set chip_drop $net [analyze $net chip -vsrc $out/$net.vsrc]
}

# one line a net
set failed 0
set feed [expr {$strap_pitch eq "edges" ? "at the north and south edges" : "every $strap_pitch um"}]
foreach net $nets {
    lassign [dict get $chip_drop $net] drop x y instance
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
    puts [format "IR %s %s %.2f mV (%.3f%%, limit %g%%) fed by TopMetal2 straps %s um wide %s, worst at (%.0f, %.0f) um, %s" \
        $verdict $net [expr {1e3 * $drop}] $percent $limit_pct $strap_width $feed $x $y $instance]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
puts "ir: [expr {[clock seconds] - $started}] s"
exit [expr {$failed ? 1 : 0}]
