# The sample file, the window and the depth store's read side meet at the
# centre, and their operands fan out from there to the ring of lanes. Their
# cells are padded so that placement leaves room for those wires, rather than
# lowering the density of the whole core. HOTSPOT_PADDING holds a unit and its
# padding in sites a side for each unit.
source $::env(FLOW_SCRIPTS)/units.tcl

set block [ord::get_db_block]
set members [assign_units $block]

# cells in the cones of several units, such as the gather network's
# multiplexers that serve several lanes
global unit_of
set shared {}
foreach inst [$block getInsts] {
    if {[info exists unit_of([$inst getId])] && $unit_of([$inst getId]) eq "shared"} {
        lappend shared $inst
    }
}
dict set members shared $shared

foreach {unit padding} $::env(HOTSPOT_PADDING) {
    if {![dict exists $members $unit] || [llength [dict get $members $unit]] == 0} {
        error "hotspot: no cells of unit $unit"
    }
    set cells [dict get $members $unit]
    set_placement_padding -instances [lmap inst $cells {get_cells [$inst getName]}] -left $padding -right $padding
    puts "hotspot: $unit, [llength $cells] cells padded by $padding sites a side"
}
