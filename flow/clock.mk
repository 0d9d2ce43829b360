# clock tree
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.15 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(scripts)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)

# timing repair, setup at the slow corner and hold at the fast one
export HOLD_SLACK_MARGIN = 0.1
# The setup margin covers the 12% of wire capacitance that the slow corner adds to the nominal rules.
export SETUP_SLACK_MARGIN = 0.15

# Limits on capacitance and slew are repaired with a fifth in hand, because the routed wires at
# maximum RC load the drivers more than the placement estimate does.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
