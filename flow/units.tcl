# Units of the data flow, found by instance name and fan-in. Registers and
# macros keep their hierarchical names through synthesis and logic cells do
# not, so a unit is its named registers and the logic cones that feed their
# data pins, up to the next register. A cell in the cones of two units joins
# neither.

proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_solver\.g_lane\[(\d+)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^u_solver\.(u_window|u_prolong|u_sequencer|u_sample_file|u_depth_store|u_edge_store)\.} $name -> unit]} {
        return [string range $unit 2 end]
    }
    if {[string match {u_crossing.u_depth_buffer.*} $name]} {
        return output_crossing
    }
    if {[string match {u_crossing.*} $name]} {
        return input_crossing
    }
    if {[regexp {^(u_loader|u_fab_input|u_drain|u_fab_output)\.} $name -> unit]} {
        return [string range $unit 2 end]
    }
    return ""
}

proc is_register {master} {
    return [regexp {^sg13g2_(s?df|s?dl|slgcp|lgcp)} [$master getName]]
}

# data inputs of a cell, through which its cone continues
proc cone_inputs {inst} {
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[is_register $master] && $pin ne "D"} {
            continue
        }
        lappend inputs $iterm
    }
    return $inputs
}

proc assign_units {block} {
    global unit_of
    array unset unit_of
    set seeds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![is_register $master]} {
            continue
        }
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            set unit_of([$inst getId]) $unit
            lappend seeds $inst $unit
        }
    }

    # fan-in cones, one depth-first walk from each register
    foreach {seed unit} $seeds {
        set stack [cone_inputs $seed]
        while {[llength $stack] > 0} {
            set iterm [lindex $stack end]
            set stack [lreplace $stack[set stack {}] end end]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $master]} {
                continue
            }
            set id [$inst getId]
            if {[info exists unit_of($id)]} {
                if {$unit_of($id) ne $unit && $unit_of($id) ne "shared"} {
                    set unit_of($id) shared
                }
                continue
            }
            set unit_of($id) $unit
            lappend stack {*}[cone_inputs $inst]
        }
    }

    return [unit_members $block]
}

# A register of a shared unit that feeds one lane alone, such as a lane's
# slice of the sample file, moves to that lane.
proc attach_to_lanes {block units} {
    global unit_of
    set moved 0
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {![info exists unit_of($id)] || $unit_of($id) ni $units || ![is_register [$inst getMaster]]} {
            continue
        }
        set lanes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set load_id [[$load getInst] getId]
                if {[info exists unit_of($load_id)] && [string match lane* $unit_of($load_id)]
                    && $unit_of($load_id) ni $lanes} {
                    lappend lanes $unit_of($load_id)
                }
            }
        }
        if {[llength $lanes] == 1} {
            set unit_of($id) [lindex $lanes 0]
            incr moved
        }
    }
    return $moved
}

proc unit_members {block} {
    global unit_of
    set members [dict create]
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {[info exists unit_of($id)] && $unit_of($id) ne "shared"} {
            dict lappend members $unit_of($id) $inst
        }
    }
    return $members
}
