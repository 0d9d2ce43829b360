set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells kept out of logic
set_dont_use {sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_lgcp_1 sg13g2_sdfbbp_1
    sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, for the structural checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart in the names only
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir [file dirname $::env(SDC_HELPER)] $::env(SDC_FILE)

# instantiated clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
