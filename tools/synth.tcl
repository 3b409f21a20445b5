lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# wire model from the layers
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# scan flops come in after the floorplan, delay cells with hold repair
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A build with unit borders kept names every cell after its unit, for the
# counts by unit. Logic is still optimised across the borders.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

read_rtl -top dup $sources
link_design dup
read_sdc -read_dir /opt/signoff $sdc_file

# clock gates stay as instantiated, also one that is always open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

if {$by_unit} {
    write_netlist -flat -paths $out_dir/synth.v
} else {
    write_netlist $out_dir/synth.v
}
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_results > $out_dir/results.rpt
