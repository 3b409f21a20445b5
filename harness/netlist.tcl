read_lef $::env(HARNESS_TECH_LEF)
read_lef $::env(HARNESS_CELL_LEF)
read_lef $::env(HARNESS_LEF)
read_liberty $::env(HARNESS_CELL_LIB)
read_liberty $::env(HARNESS_MODEL)
source $::env(HARNESS_BUDGETS)
source [file join [file dirname [info script]] split.tcl]

set master [[ord::get_db] findMaster dup]
set cell [lindex [get_lib_cells */dup] 0]
if {$master eq "NULL" || $cell eq ""} {
    puts "harness: FAIL the abstract or the model has no cell dup"
    exit 1
}

# clocks of each data pin, from the model's arcs
set clocks [dict create]
set clock_pins {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role ni {setup {Reg Clk to Q}}} {
        continue
    }
    set clock [get_name [$arc_set from]]
    set pin [get_name [$arc_set to]]
    if {$clock ni $clock_pins} {
        lappend clock_pins $clock
    }
    if {![dict exists $clocks $pin] || $clock ni [dict get $clocks $pin]} {
        dict lappend clocks $pin $clock
    }
}

# A pin on exactly one clock gets a register of the harness on that clock: a
# toggling one behind an input, a capturing one behind an output. The clocks,
# and pins on no clock or on two (core_rst_n), become top-level ports.
proc net_name {pin} {
    return [regsub -all {[][]} [regsub {\[(\d+)\]$} $pin {_\1}] {}]
}

set ports {}
set top_ports {}
set registers {}
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    set net [net_name $pin]
    set pin_clocks {}
    if {[dict exists $clocks $pin]} {
        set pin_clocks [dict get $clocks $pin]
    }
    if {$pin ni $clock_pins && [llength $pin_clocks] == 1} {
        set kind register
        lappend registers [list $pin $direction [lindex $pin_clocks 0] $net]
    } else {
        set kind top
        lappend top_ports [list $net $direction]
    }
    lappend ports [list $pin $direction $kind [join $pin_clocks] $net]
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
        dict set buses $base $index $net
    } else {
        dict set buses $pin {} $net
    }
}

# Each input is driven through the cell that the limits give its port, as
# the block was timed with it.
proc driver_pins {cell} {
    set pins {}
    foreach direction {input output} {
        foreach pin [get_lib_pins */$cell/*] {
            if {[get_property $pin direction] eq $direction} {
                lappend pins [get_property $pin name]
            }
        }
    }
    if {[llength $pins] != 2} {
        puts "harness: FAIL the driver $cell has pins [join $pins {, }], not one input and one output"
        exit 1
    }
    return $pins
}

set handle [open $::env(HARNESS_NETLIST) w]
puts $handle "// written by harness/netlist.tcl from the block's abstract and timing model"
puts $handle "module harness ([join [lmap port $top_ports {lindex $port 0}] {, }]);"
foreach port $top_ports {
    puts $handle "  [lindex $port 1] [lindex $port 0];"
}
foreach port $ports {
    lassign $port pin direction kind pin_clocks net
    if {$kind eq "register"} {
        puts $handle "  wire $net;"
    }
}

# the block, with each bus connected from its highest bit down
set connections {}
foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    if {[dict exists $bits {}]} {
        lappend connections ".$base\([dict get $bits {}]\)"
    } else {
        set nets [lmap index [lsort -integer -decreasing [dict keys $bits]] {dict get $bits $index}]
        lappend connections ".$base\(\{[join $nets {, }]\}\)"
    }
}
puts $handle "  dup u_dup ([join $connections ",\n    "]);"

foreach register $registers {
    lassign $register pin direction clock net
    if {$direction eq "input"} {
        set name [harness_register $direction $net]
        set driver [port_limit $pin driver]
        set output $net
        if {$driver ne ""} {
            set output ${name}_out
        }
        puts $handle "  wire ${name}_next, ${name}_high;"
        if {$driver ne ""} {
            lassign [driver_pins $driver] driver_in driver_out
            puts $handle "  wire $output;"
            puts $handle "  $driver ${name}_driver (.$driver_in\($output\), .$driver_out\($net\));"
        }
        puts $handle "  sg13g2_dfrbp_1 $name (.CLK($clock), .D(${name}_next), .RESET_B(${name}_high), .Q($output), .Q_N(${name}_next));"
    } else {
        set name [harness_register $direction $net]
        puts $handle "  wire ${name}_high;"
        puts $handle "  sg13g2_dfrbp_1 $name (.CLK($clock), .D($net), .RESET_B(${name}_high));"
    }
    puts $handle "  sg13g2_tiehi ${name}_tie (.L_HI(${name}_high));"
}
puts $handle "endmodule"
close $handle

# the pin table that the layout and timing scripts read
set handle [open $::env(HARNESS_PORTS) w]
puts $handle "# written by harness/netlist.tcl: pin, direction, kind, clocks and net of each block pin"
puts $handle "set harness_clocks [list $clock_pins]"
puts $handle "set harness_ports {"
foreach port $ports {
    puts $handle "    [list $port]"
}
puts $handle "}"
close $handle

set top_names [lmap port $top_ports {lindex $port 0}]
puts "harness: [llength $ports] block pins, [llength $registers] on harness registers, [llength $top_ports] on top-level ports ([join $top_names {, }])"
