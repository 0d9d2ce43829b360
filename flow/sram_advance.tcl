source [file join [file dirname [info script]] clock_schedule.tcl]
estimate_parasitics -placement
schedule_sram_clocks $::env(REPORTS_DIR)/sram_advance.txt
