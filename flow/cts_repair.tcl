# Port budgets count from the clock arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# sram clocks ahead of their capture flops
source [file join [file dirname [info script]] clock_order.tcl]
report_sram_clock_order $::env(REPORTS_DIR)/cts_sram_order_before.txt
set ::sram_clock_buffers 0
for {set round 0} {$round < 3 && [order_sram_clocks] > 0} {incr round} {
    estimate_parasitics -placement
}
report_sram_clock_order $::env(REPORTS_DIR)/cts_sram_order.txt

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
