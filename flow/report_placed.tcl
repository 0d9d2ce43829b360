set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# slow corner for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
read_sdc [file rootname $::env(ODB)].sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report [file rootname $::env(ODB)].txt
set out [open $report w]
puts $out [format "setup_wns_ns %.3f" [worst_slack -max -scene slow]]
puts $out [format "setup_tns_ns %.3f" [total_negative_slack -max -scene slow]]
puts $out [format "hold_wns_ns %.3f" [worst_slack -min -scene fast]]
puts $out [format "hold_tns_ns %.3f" [total_negative_slack -min -scene fast]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $out [format "instances %d" $cells]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "macro_area_um2 %.0f" $macro_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $out

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > [file rootname $::env(ODB)]_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > [file rootname $::env(ODB)]_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 >> [file rootname $::env(ODB)]_paths.txt

# congestion of a first global route
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_report_file [file rootname $::env(ODB)]_congestion.rpt -verbose
