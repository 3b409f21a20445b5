foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design dup
puts "netlist: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

foreach {mode constraints} $::env(VIEW_MODES) {
    read_sdc -mode $mode $constraints
    puts "constraints: $mode read from [file tail $constraints]"
}

read_spef $::env(VIEW_PARASITICS)

# A driver without parasitics counts only where its net has loads, because
# unused SRAM outputs drive nothing.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
        set section [expr {$partially eq "" ? "whole" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {$section eq "partial"} {
            lappend unannotated $driver
            continue
        }
        # an open output, such as a spare cell's, has no net and no load
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $driver
        }
    } elseif {![regexp {^(  \S+)?$} $line]} {
        error "parasitics: unread line in the annotation report: $line"
    }
}
if {[llength $unannotated]} {
    error "parasitics: [llength $unannotated] drivers of loaded nets lack all or part of their parasitics, such as [lrange $unannotated 0 4]"
}
puts "parasitics: every loaded net annotated from [file tail $::env(VIEW_PARASITICS)]"
