# clocks
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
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
# scan shift: every flop takes its scan input, clock gates are open and reset synchronizers bypassed
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports out_*]

# port budgets
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SDC_HELPER)
}

# tester, pixel domain
set outside [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {a_* b_* pix_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pixel_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 10.0 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 10.0 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# tester, fabric domain
set outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {ahb_* fab_rst_n scan_in[15]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$outside -max 10.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 10.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# register bridge crossing
# The two clocks come from separate tester pins with no fixed phase, and the request and
# acknowledge still cross through two-flop synchronizers, so every path between the clocks is
# bounded to one shift period and has no hold check, as in functional mode.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pix_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks fab_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]
