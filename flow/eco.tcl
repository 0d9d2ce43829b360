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
    # margin of 0.05 ns came out at -0.001 ns there (run R08).
    repair_routed_timing -setup_margin $setup_margin -hold_margin 0.1 -fill_share 0.012 \
        -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] -design_args [list -cap_margin 5 -slew_margin 5]
    extract_parasitics -for_timing {*}$extraction_args
    puts [format "eco: after, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
