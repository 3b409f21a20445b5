set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / 1600.0 / [$block getDbUnitsPerMicron]}]
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
} else {
    save_image -resolution $resolution $::env(IMAGE_OUT)
}
