# instances, places and connections of a layout, for the change's planner
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_NETLIST_OUT) w]

foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    puts $out "inst [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight] [$inst getPlacementStatus] [$inst isDoNotTouch]"
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:$direction"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]:[string tolower [$bterm getIoType]]"
    }
    puts $out "net [$net getName] [$net getSigType] [$net isDoNotTouch] [join $pins { }]"
}
close $out
puts "dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
