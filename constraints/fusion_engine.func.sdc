# clocks
# A speed grade sets its pixel period and crossing bound before it reads this file.
if {![info exists ::pix_period]} {
    set ::pix_period 7.8125
}
create_clock -name pix_clk -period $::pix_period [get_ports pix_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# functional mode: clock gates and reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets SCAN_PATHS_TIMED, so that the scan paths are timed and get hold repair.
if {![info exists ::env(SCAN_PATHS_TIMED)]} {
    # functional mode: no scan shift, and the scan inputs are not read
    set_case_analysis 0 [get_ports {scan_en scan_in*}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports out_*]

# port budgets
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SDC_HELPER)
}

# detector channels a and b
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 3.1 [get_ports {a_* b_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {a_* b_*}]

# output to the packer
set_output_delay {*}$outside -max 3.5 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# ahb-lite slave
set outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$outside -max 9.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# scan inputs, layout only
# The layout flow times the scan paths in this mode, so that they get hold repair. The tester's
# scan inputs then need the hold budget of the shift mode too, or the first flop of a chain is
# left short of it.
if {[info exists ::env(SCAN_PATHS_TIMED)]} {
    set_input_delay {*}[at_mean_arrival pix_clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]
        scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
        scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
    set_input_delay {*}[at_mean_arrival fab_clk] -min 0.0 [get_ports {scan_in[15]}]
}

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer in their
# own domain, so only a bound on the wire to the synchronizer is kept and the hold check is dropped.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# register bridge crossing
# The request, the acknowledge and the pixel domain's release permit cross through two-flop
# synchronizers, and the address and data are held stable while a transfer is in flight. After a
# fabric reset they stay valid for the pixel side only because fab_clk is at most half of pix_clk's
# frequency, so the next transfer changes them after the pixel side has finished with the dropped
# one. Every path between the clocks is bounded to one pixel period (less than the synchronizer
# latency) and has no hold check.
if {![info exists ::crossing_bound]} {
    set ::crossing_bound $::pix_period
}
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks pix_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks fab_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]
