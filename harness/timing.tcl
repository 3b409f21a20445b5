set corner $::env(HARNESS_CORNER)
if {$corner eq "slow"} {
    set cell_lib $::env(HARNESS_SLOW_CELL_LIB)
    set model $::env(HARNESS_SLOW_MODEL)
    set delay max
    set check setup
} else {
    set cell_lib $::env(HARNESS_FAST_CELL_LIB)
    set model $::env(HARNESS_FAST_MODEL)
    set delay min
    set check hold
}
read_lef $::env(HARNESS_TECH_LEF)
read_lef $::env(HARNESS_CELL_LEF)
read_lef $::env(HARNESS_LEF)
read_liberty $cell_lib
read_liberty $model
read_def $::env(HARNESS_OUT)/harness.def
read_sdc $::env(HARNESS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HARNESS_OUT)/harness.spef
source $::env(HARNESS_BUDGETS)
source $::env(HARNESS_PORTS)
source [file join [file dirname [info script]] split.tcl]

set label "$corner $check"
set failures {}

# every driven net of the harness annotated from the extraction
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [$pin net] ne "NULL"} {
            lappend unannotated $name
        }
    }
}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] driven nets have no extracted wires, such as [lrange $unannotated 0 4]"
}

# electrical limits of the cells and of the block's pins
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$electrical} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    lappend failures "$electrical slew, capacitance or fanout violations"
}
set worst [worst_slack -$delay]
puts [format "harness: %s, %d slew, capacitance and fanout violations, worst slack of the harness %.3f ns" \
    $label $electrical $worst]
if {$worst < 0} {
    lappend failures [format "the harness misses %s by %.3f ns" $check [expr {-$worst}]]
}

set references [register_references $delay]
dict for {clock reference} $references {
    puts [format "harness: %s, %s reaches the harness's registers at %.3f ns on average, the block's pin at %.3f ns" \
        $label $clock $reference [rise_arrival u_dup/$clock $delay]]
}

# Each path through a harness wire into or out of the block is split at the
# block's pin. The harness's side of the path must keep within the port's
# budget, and the block's side, from its model, within the rest of the period
# less the uncertainty.
set handle [open $::env(HARNESS_OUT)/budgets_$corner.rpt w]
puts $handle [format "%-20s %-9s %-6s %8s %8s %8s %8s %8s" port clock way budget split harness block path]
set rows 0
set groups [dict create]
set untimed {}
foreach port $harness_ports {
    lassign $port pin direction kind clocks net
    if {$kind ne "register"} {
        if {$pin ni $harness_clocks} {
            lappend untimed $pin
        }
        continue
    }
    set clock $clocks
    set budget [port_budget $pin $direction $clock]
    if {$budget eq ""} {
        lappend failures "no $direction budget for $pin in the limits"
        continue
    }
    set block_pin u_dup/$pin
    if {$direction eq "input"} {
        set end [lindex [find_timing_paths -to [get_pins $block_pin] -path_delay $delay] 0]
    } else {
        set register [harness_register $direction $net]
        set end [lindex [find_timing_paths -through [get_pins $block_pin] -to [get_pins $register/D] -path_delay $delay] 0]
    }
    if {$end eq ""} {
        lappend failures "no timed path through $pin"
        continue
    }
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    set slack [get_property $end slack]
    set split [split_time $direction $check $budget $clock [dict get $references $clock]]
    if {$direction eq "output"} {
        set at_pin [pin_arrival $end $block_pin]
        if {$at_pin eq ""} {
            lappend failures "the path to $register does not pass $pin"
            continue
        }
    }

    switch $direction,$check {
        input,setup {
            set harness [expr {$split - $arrival}]
            set block [expr {$required - $split}]
        }
        input,hold {
            set harness [expr {$arrival - $split}]
            set block [expr {$split - $required}]
        }
        output,setup {
            set harness [expr {$required - ($arrival - $at_pin) - $split}]
            set block [expr {$split - $at_pin}]
        }
        output,hold {
            set harness [expr {$split + ($arrival - $at_pin) - $required}]
            set block [expr {$at_pin - $split}]
        }
    }
    set budget [lindex $budget [expr {$check eq "setup" ? 1 : 0}]]
    puts $handle [format "%-20s %-9s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" $pin $clock $direction $budget $split \
        $harness $block $slack]
    incr rows

    if {$harness < 0} {
        lappend failures [format "%s %s budget of %.3f ns missed by %.3f ns on the harness's side" \
            $pin $direction $budget [expr {-$harness}]]
    }
    if {$block < 0} {
        lappend failures [format "%s %s budget of %.3f ns leaves the block's model %.3f ns short" \
            $pin $direction $budget [expr {-$block}]]
    }

    # worst of each side, by budget and direction and over all ports
    foreach key [list [list $direction [format %.3f $budget] $clock] all] {
        foreach side {harness block slack} {
            set value [set $side]
            if {![dict exists $groups $key $side] || $value < [lindex [dict get $groups $key $side] 0]} {
                dict set groups $key $side [list $value $pin]
            }
        }
        dict incr groups $key.count
    }
}
close $handle

set keys [lsearch -all -inline -not -glob [dict keys $groups] *.count]
foreach key [concat [lsearch -all -inline -not -exact $keys all] [list all]] {
    if {$key eq "all"} {
        set what "all [dict get $groups all.count] ports"
    } else {
        lassign $key direction budget clock
        set what "[dict get $groups $key.count] $direction ports on $clock, budget $budget ns"
    }
    set sides [dict get $groups $key]
    puts [format "harness: %s, %s: worst slack %.3f ns on the harness's side (%s), %.3f ns on the block's (%s),\
        %.3f ns on the whole path (%s)" $label $what \
        {*}[dict get $sides harness] {*}[dict get $sides block] {*}[dict get $sides slack]]
}
if {[llength $untimed]} {
    puts "harness: $label, not budgeted, on top-level ports: [join $untimed {, }]"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "harness: FAIL $label: $failure"
    }
    exit 1
}
puts "harness: $label budgets hold at all $rows ports on harness registers"
