set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corner $::env(CORNER)
set stem $::env(VIEWS)/fusion_engine_$corner

# one corner a session
# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
# standard cells from the platform's Liberty, as the flow and sign-off time them
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(ODB)

# constraints behind the built tree, without input drivers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# parasitics of the corner's rules, with the cut resistances of the technology LEF
source $platform/setRC.tcl
source [file join [file dirname [info script]] extraction.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef $stem.spef

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_timing_model -library_name fusion_engine_$corner $stem.lib
