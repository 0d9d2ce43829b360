# cut resistances of the technology LEF
# The platform's RC script sets every via to a tenth of the LEF's resistance, which made long nets
# with many cuts look faster here than in the sign-off extraction.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The extraction rules are nominal. The slow corner is timed at maximum RC, so late capacitance is
# raised by 12%, and early capacitance falls by half of that.
set extraction_args [list -ext_model_file $::env(RCX_RULES) -exact -roughly 0.12]
