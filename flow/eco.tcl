# Last repair on the routed design, judged as sign-off judges it: each corner on its own extraction,
# the slow one at maximum and the fast one at minimum capacitance. Setup, slew and capacitance are
# repaired on the slow corner's wires, hold on the fast corner's. The constraints are those written
# after the clock tree, with the port budgets taken from its arrival.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] extraction.tcl]
set stem $::env(RESULTS_DIR)/5_2_route_eco
set block [ord::get_db_block]

# SRAM input pins whose edge is over 0.45 ns at the slow corner (their limit is 0.595 ns)
proc slow_sram_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > 0.45} {
                lappend pins [format "%s %.3f" [get_full_name $pin] $slew]
            }
        }
    }
    return $pins
}

proc report_eco {label} {
    set slow_pins [slow_sram_pins]
    puts [format "eco: %s, setup %.3f ns (slow), hold %.3f ns (fast), %d slew and %d capacitance faults, %d SRAM pins over 0.45 ns" \
        $label [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $slow_pins]]
    foreach pin $slow_pins {
        puts "eco:   $pin"
    }
}

set setup_margin 0.05
set hold_margin 0.05
extract_corners $stem
report_eco before

# Setup and the limits at maximum capacitance. The margins on slew and capacitance cover the wires
# that the repair's own routing adds after its last extraction.
routed_repair setup $::env(RCX_MAX_RULES) $setup_margin 0 10 5
extract_corners $stem
report_eco "after setup repair"

# hold at minimum capacitance
if {[worst_slack -min -scene fast] < $hold_margin} {
    routed_repair hold $::env(RCX_MIN_RULES) $setup_margin $hold_margin
    extract_corners $stem
    report_eco "after hold repair"
}

# cells beyond the spare reach, moved by a local change after the repair
source [file join [file dirname [info script]] spare_reach.tcl]
if {[bring_cells_into_reach 80.0 70.0] > 0} {
    extract_corners $stem
    report_eco "after the spare reach"
}

file delete $stem.slow.spef $stem.fast.spef
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
