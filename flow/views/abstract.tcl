read_db $::env(VIEW_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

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
