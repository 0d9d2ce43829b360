set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $sram/$macro.lef
}
read_def $::env(DEF)

# cells and macros, without the supply grid
set resolution 2.0
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
