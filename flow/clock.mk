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

# SRAM clock advance of a speed grade (flow/clock_schedule.tcl): the read paths aim at 0.35 ns of
# slack with placement estimates, the paths into a port keep 0.3 ns, and no pin is asked for more than
# 0.6 ns. A two-port macro's read clock is asked to lead its write clock by 0.2 ns, and the write clock
# then joins the read clock's leaf (flow/cts_repair.tcl), since the tree built such asks up to 0.5 ns
# apart (runs R25 and R26). One ask for both ports, or trial trees that corrected the asks, left the
# line stores' reads short by up to 0.34 ns after routing (runs R27 to R29).
ifeq ($(SRAM_CLOCK_ADVANCE),1)
export PRE_CTS_TCL = $(scripts)/sram_advance.tcl
export CTS_ARGS += -latency_as_skew
export SRAM_ADVANCE_AIM = 0.35
export SRAM_ADVANCE_KEEP = 0.3
export SRAM_ADVANCE_MAX = 0.6
export SRAM_PORT_SPREAD = 0.2
# After the tree, the capture flops of a read still under 0.4 ns of slack are delayed a buffer at a time,
# at most four, where their outgoing paths keep 0.5 ns; routing cost the line stores' reads up to 0.3 ns
# against the tree's estimate (run R29).
export SRAM_CAPTURE_AIM = 0.4
export SRAM_CAPTURE_ROOM = 0.5
export SRAM_CAPTURE_ROUNDS = 4
endif
