# cut resistances of the technology LEF
# The platform's RC script sets every via to a tenth of the LEF's resistance, which made long nets
# with many cuts look faster here than in the sign-off extraction.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Sign-off prices each corner from one nominal extraction, with the capacitance times 1.12 at the
# slow corner and times 0.88 at the fast one. Each corner here is extracted with the rules scaled the
# same way (RCX_MAX_RULES, RCX_MIN_RULES, written by scripts/scale_rules.py) and gets its own
# parasitics. One extraction for both corners, with late capacitance raised and early lowered, had
# read setup 0.14 ns and hold 0.13 ns worse than sign-off on one layout (R13), because the capture
# clock then runs early for setup and late for hold.
proc extract_corners {stem} {
    foreach {corner rules} [list slow $::env(RCX_MAX_RULES) fast $::env(RCX_MIN_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $stem.$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $stem.$corner.spef
    }
}
