# the change's slowest path with the flow's extraction and with it scaled
set results build/dup/flow/results/ihp-sg13g2/dup/eco
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]

foreach spef [list $results/6_final.spef $::env(SCALED_SPEF)] {
    read_spef $spef
    set path [lindex [find_timing_paths -from [get_pins {u_crossing.u_tof_buffer.rd_binary[3]$_DFF_PP0_/CLK}] \
        -to [get_pins {u_loader.u_tof.word_data[40]$_DFF_P_/D}]] 0]
    puts [format "%s: slack %.3f ns" [file tail $spef] [get_property $path slack]]
}
