# Port budgets count from the clock arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# a speed grade's two-port macros take both clocks from the read clock's leaf
if {[info exists ::env(SRAM_CLOCK_ADVANCE)] && $::env(SRAM_CLOCK_ADVANCE) eq "1"} {
    source [file join [file dirname [info script]] clock_schedule.tcl]
    join_port_clocks
    estimate_parasitics -placement
    set ::sram_capture_buffers 0
    delay_short_captures $::env(SRAM_CAPTURE_AIM) $::env(SRAM_CAPTURE_ROOM) $::env(SRAM_CAPTURE_ROUNDS)
}

# sram clocks ahead of their capture flops
source [file join [file dirname [info script]] clock_order.tcl]
report_sram_clock_order $::env(REPORTS_DIR)/cts_sram_order_before.txt
set ::sram_clock_buffers 0
for {set round 0} {$round < 3 && [order_sram_clocks] > 0} {incr round} {
    estimate_parasitics -placement
}
report_sram_clock_order $::env(REPORTS_DIR)/cts_sram_order.txt

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_port_registers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
