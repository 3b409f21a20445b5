read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster dup]
if {$master eq "NULL"} {
    error "abstract: no macro dup"
}
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "abstract: dup, $width x $height um, [llength $lef_pins] signal pins"

foreach model $::env(VIEW_MODELS) {
    read_liberty $model
}
set cells [get_lib_cells -quiet */dup]
if {[llength $cells] != [llength $::env(VIEW_MODELS)]} {
    error "liberty: [llength $cells] cells named dup in [llength $::env(VIEW_MODELS)] models"
}

# each model has the abstract's pins and at least one arc of each kind
foreach cell $cells {
    set library [get_name [$cell liberty_library]]
    set model_pins {}
    foreach pin [get_lib_pins -quiet $library/dup/*] {
        if {![$pin is_bus]} {
            lappend model_pins [get_name $pin]
        }
    }
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $model_pins} {
            lappend missing $pin
        }
    }
    if {[llength $missing]} {
        error "liberty: $library lacks [llength $missing] of the abstract's pins, such as [lrange $missing 0 4]"
    }
    if {[llength $model_pins] != [llength $lef_pins]} {
        error "liberty: $library has [llength $model_pins] pins, the abstract [llength $lef_pins]"
    }
    set arcs [dict create setup 0 hold 0 {Reg Clk to Q} 0]
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        if {[dict exists $arcs $role]} {
            dict incr arcs $role
        }
    }
    dict for {role count} $arcs {
        if {$count == 0} {
            error "liberty: $library has no $role arc"
        }
    }
    puts "liberty: $library, [llength $model_pins] pins, [dict get $arcs setup] setup, [dict get $arcs hold] hold and [dict get $arcs {Reg Clk to Q}] clock-to-output arcs"
}
