# The place and route tool's own commands behind the flow's scripts. flow/parasitics.tcl sources
# this file in every stage (LAYOUT_HOOKS, set by tools.mk); the flow calls only the procedures.

# estimates before routing follow the extraction rules, also where the platform's RC script is
# sourced again
proc use_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}

# Repair on the routed design, in rounds of repair, routing and extraction on the given rules; a
# round that makes timing worse is undone. kind: "setup" repairs setup, slew and capacitance;
# "hold" repairs hold alone.
proc routed_repair {kind rules setup_margin hold_margin {slew_margin 0} {cap_margin 0}} {
    set extract [list -ext_model_file $rules -exact]
    if {$kind eq "setup"} {
        repair_routed_timing -setup_margin $setup_margin -skip_hold -extract_args $extract \
            -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
    } elseif {$kind eq "hold"} {
        repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
            -extract_args $extract
    } else {
        error "routed_repair: kind $kind is neither setup nor hold"
    }
}
