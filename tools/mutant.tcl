set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(MUTANT_THREADS)

# macros named in MUTANT_MODELS are read from the kit's behavioural model, the others stay boxes
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MUTANT_BOXES) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# registers as written, so that both designs name the same state
set_register_policy keep
set_keep_registers

read_rtl -define FUNCTIONAL -top $::env(MUTANT_TOP) {*}$::env(RTL_FILES) {*}$::env(MUTANT_SOURCES)

# stop before mapping: the mutant is compared as read, in one-bit cells (a .gates.v file)
synthesize -effort low -dump expand=$::env(MUTANT_OUT) -stop_after expand
