set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count $::env(MUTANT_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# registers as written, so that both designs name the same state
set_register_policy keep
set_keep_registers

read_rtl -top $::env(MUTANT_TOP) {*}$::env(RTL_FILES)

# stop before mapping: the mutant is compared as read, in one-bit cells (a .gates.v file)
synthesize -effort low -dump expand=$::env(MUTANT_OUT) -stop_after expand
