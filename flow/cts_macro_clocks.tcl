# The SRAM clock pins leave the clock net while the tree is built, so that the
# builder balances only the registers. sram_clocks.tcl hangs them on the tree
# again, ahead of the register leaves.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
