set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF_IN)

# cells and macros, without the supply straps that would cover them
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_OUT)
} else {
    save_image -width 1000 {*}$options $::env(IMAGE_OUT)
}
