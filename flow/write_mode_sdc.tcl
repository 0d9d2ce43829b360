set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)

# The committed constraints are written out as read behind the built tree, so the port budgets
# stand as delays from a register's clock pin and the file reads without the sign-off SDC procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)
