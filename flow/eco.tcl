# Last repair on the routed design, on extracted wires: only a round that improves timing is
# kept, and its wires are routed again before the fill cells go in. The constraints are those
# written after the clock tree, with the port budgets taken from its arrival.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] extraction.tcl]
extract_parasitics -for_timing {*}$extraction_args

set setup_margin 0.05
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < $setup_margin || $hold < 0.1} {
    # The repair's own extractions must judge every net, so they run nominal, and the fill share
    # puts the 12% of the slow corner's capacitance back on the wires near the target. Hold aims at
    # 0.1 ns, because the fast corner is timed afterwards with less capacitance than nominal, and a
    # margin of 0.05 ns came out at -0.001 ns there (run R08). Slew is repaired with a quarter in hand:
    # the nominal extraction put an SRAM address pin under its limit that sign-off read 15% over (R10).
    repair_routed_timing -setup_margin $setup_margin -hold_margin 0.1 -fill_share 0.012 \
        -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] -design_args [list -cap_margin 5 -slew_margin 25]
    extract_parasitics -for_timing {*}$extraction_args
    puts [format "eco: after, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

# SRAM inputs with a slow edge get a buffer at the pin
# The routed repair prices slew at nominal RC, and it left a histogram address pin 15% over its
# limit at maximum RC (R10), behind a slow shared read-address net of the table builder.
extract_parasitics -for_timing {*}$extraction_args
set block [ord::get_db_block]
set slow_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 0.45} {
            lappend slow_pins $pin
        }
    }
}
puts "eco: [llength $slow_pins] SRAM input pins with an edge over 0.45 ns"
if {[llength $slow_pins] > 0} {
    global_route -start_incremental
    set index 0
    set nets {}
    foreach pin $slow_pins {
        set name "eco_sram_edge_[incr index]"
        lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name $name
        lappend nets $name
    }
    detailed_placement
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_sram_edge_drc.rpt -verbose 0
    extract_parasitics -for_timing {*}$extraction_args
    puts [format "eco: after the SRAM edges, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
