set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set mode $::env(MODE)
set stem [file rootname $::env(ODB)]_$mode

# slow corner for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)

# the committed constraints of the mode, as sign-off reads them behind a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
    source [file join [file dirname [info script]] extraction.tcl]
    # An open net stops the extraction; the layout checks below still run, and the fault is reported,
    # with timing on placement estimates in its place.
    set extraction_faults 0
    if {[catch {extract_corners $stem} message]} {
        puts "extraction failed: $message"
        set extraction_faults 1
        estimate_parasitics -placement
    }
    file delete -force $stem.slow.spef $stem.fast.spef
} else {
    estimate_parasitics -placement
}

set out [open $stem.txt w]
puts $out [format "setup_wns_ns %.3f" [worst_slack -max -scene slow]]
puts $out [format "setup_tns_ns %.3f" [total_negative_slack -max -scene slow]]
puts $out [format "hold_wns_ns %.3f" [worst_slack -min -scene fast]]
puts $out [format "hold_tns_ns %.3f" [total_negative_slack -min -scene fast]]

# Unconstrained ends: the timer also lists unread input ports and ends bounded only by
# set_max_delay, so each listed pin counts unless a path with a slack reaches it.
check_setup -verbose -unconstrained_endpoints > $stem.unconstrained
set unconstrained 0
set report [open $stem.unconstrained]
foreach line [split [read $report] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} continue
    set pins [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
    set paths [find_timing_paths -to $pins -path_delay max -unconstrained]
    if {[llength $paths] > 0 && abs([get_property [lindex $paths 0] slack]) < 1e6} continue
    incr unconstrained
    puts "unconstrained: $name"
}
close $report
puts $out "unconstrained_endpoints $unconstrained"

# clock latency and skew per domain, over the clock pins of registers and macros: a clock gate is
# clocked ahead of its own registers by design, so its pin is left out of the spread. Where the SRAM
# clocks are advanced on purpose (SRAM_CLOCK_ADVANCE), the macro pins are left out too, and their
# lead is reported on its own, as are the capture flops that are delayed on purpose behind them.
foreach scene {slow fast} {
    report_clock_latency -scenes $scene > $stem.latency_$scene
    report_clock_skew -setup -scenes $scene > $stem.skew_$scene
}
set advanced [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] && $::env(SRAM_CLOCK_ADVANCE) eq "1"}]
set macro_clock_pins {}
if {$advanced} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -quiet "[$inst getName]/*_CLK"] {
                dict set macro_clock_pins [get_full_name $pin] 1
            }
        }
    }
}
foreach clock {pix_clk fab_clk} {
    foreach scene {slow fast} property {arrival_max_rise arrival_min_rise} {
        set early 1e9
        set late -1e9
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {[dict exists $macro_clock_pins [get_full_name $pin]]} continue
            if {$advanced && [string match sram_capture_clock_* [get_full_name [get_nets -of_objects $pin]]]} continue
            set arrival [get_property $pin $property]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        }
        puts $out [format "latency_%s_%s_ns %.3f-%.3f" $clock $scene $early $late]
        puts $out [format "skew_%s_%s_ns %.3f" $clock $scene [expr {$late - $early}]]
    }
}
source [file join [file dirname [info script]] clock_order.tcl]
report_sram_clock_order $stem.sram_order
if {$advanced} {
    source [file join [file dirname [info script]] clock_schedule.tcl]
    report_sram_schedule $stem.sram_schedule
    set leads {}
    set arrivals {}
    set report [open $stem.sram_schedule]
    gets $report
    while {[gets $report line] >= 0} {
        lassign $line macro pin arrival lead
        dict set arrivals $macro $pin $arrival
        if {[string is double -strict $lead]} {
            lappend leads $lead
        }
    }
    close $report
    puts $out [format "sram_lead_ns %.3f-%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

    # lead of a two-port macro's read clock over its write clock
    set spread 0.0
    dict for {macro pins} $arrivals {
        if {[dict exists $pins A_CLK] && [dict exists $pins B_CLK]} {
            set spread [expr {max($spread, [dict get $pins B_CLK] - [dict get $pins A_CLK])}]
        }
    }
    puts $out [format "sram_port_spread_ns %.3f" $spread]
}

# largest fanout on a clock net
set block [ord::get_db_block]
set clock_fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    set clock_fanout [expr {max($clock_fanout, $loads)}]
}
puts $out "clock_net_fanout_max $clock_fanout"

# size
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $out [format "instances %d" $cells]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# routed layout: markers, open nets, supplies and macros
if {$::env(PARASITICS) eq "extracted"} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts $out "unrouted_nets $unrouted"
    puts $out "extraction_faults $extraction_faults"

    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $stem.grid_$net}]} {
            incr open_supplies
        }
    }
    puts $out "unconnected_supply_pins $open_supplies"

    set illegal 0
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
            || [$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            incr illegal
        }
        foreach other $macros {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                incr illegal
            }
        }
        lappend macros $inst
    }
    puts $out "illegal_macros $illegal"

    detailed_route -check_only -output_drc $stem.drc -verbose 0
    set markers 0
    set report [open $stem.drc]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    puts $out "router_violations $markers"
}
close $out

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $stem.paths
report_checks -path_delay min -scenes fast -group_path_count 5 >> $stem.paths
report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $stem.ends
report_checks -path_delay min -scenes fast -group_path_count 50 -format end >> $stem.ends
