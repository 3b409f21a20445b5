set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin, shift enable on scan_en
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# the swap replaced instances, and with them the exceptions that named them
read_sdc $::env(DUP_FLOW_SDC)
