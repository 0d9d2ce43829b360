# Timing of the paths that the respin changes, on a routed database: the lanes' update loops through
# the count operand and the increment, the saturation events into the sticky flag, and the flag's
# clock leaf. On the base the same loops are reported, as the room that the respin has.
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. extraction.tcl]
set stem $::env(REPORT_STEM)
extract_corners $stem
file delete $stem.slow.spef $stem.fast.spef

set out [open $stem.txt w]
set paths $stem.paths
close [open $paths w]
proc pins_of {pattern} {
    set pins {}
    foreach net [get_nets -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $pin
        }
    }
    return $pins
}
proc worst {label delay scene args} {
    set found [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $found] == 0} {
        puts $::out [format "%-44s none" $label]
        return
    }
    set path [lindex $found 0]
    puts $::out [format "%-44s %7.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set channel [open $::paths a]
    puts $channel "=== $label"
    close $channel
    report_checks -path_delay $delay -scene $scene -format full_clock_expanded -fields {fanout cap slew} -digits 3 {*}$args >> $::paths
}

set respin [expr {[llength [get_nets -quiet respin_*]] > 0}]
puts $out "revision [expr {$respin ? {respin} : {base}}]"
for {set lane 0} {$lane < 4} {incr lane} {
    set operand [pins_of "g_lane\\\[$lane\\\].u_lane.count_value*"]
    set words [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.update_word*/D"]
    if {[llength $operand] == 0 || [llength $words] == 0} {
        error "lane $lane: no operand pins or update_word flops found"
    }
    worst "lane $lane loop, through the operand (slow)" max slow -through $operand -to $words
    foreach {name from} {update update_word written written_word oldest oldest_word memory select_memory} {
        set starts [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.${from}*/CLK"]
        if {[llength $starts] == 0} {
            set starts [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.u_histogram.u_macro"]
        }
        worst "lane $lane loop from $name (slow)" max slow -from $starts -through $operand -to $words
    }
    if {$respin} {
        foreach scene {slow fast} {
            foreach {delay kind} {max setup min hold} {
                worst "lane $lane increment $kind ($scene)" $delay $scene -through [pins_of respin_lane${lane}_increment] -to $words
                worst "lane $lane saturation event $kind ($scene)" $delay $scene -through [pins_of respin_lane${lane}_saturation_n]
            }
        }
    }
}
if {$respin} {
    set flop [get_cells -of_objects [get_pins -of_objects [get_nets respin_saturation_next] -filter "direction == input"]]
    foreach scene {slow fast} {
        foreach {delay kind} {max setup min hold} {
            worst "sticky flag D $kind ($scene)" $delay $scene -to [get_pins -of_objects $flop -filter "name == D"]
            worst "sticky flag scan in $kind ($scene)" $delay $scene -to [get_pins -of_objects $flop -filter "name == SCD"]
            worst "sticky flag Q $kind ($scene)" $delay $scene -from [get_pins -of_objects $flop -filter "name == CLK"]
        }
    }
    set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
    puts $out [format "sticky flag clock arrival (slow) %.3f ns, on %s" [get_property $clock_pin arrival_max_rise] \
        [get_full_name [get_nets -of_objects $clock_pin]]]
}
puts $out [format "design setup %.3f ns (slow), hold %.3f ns (fast)" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
close $out
