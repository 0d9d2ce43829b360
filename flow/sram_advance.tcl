source [file join [file dirname [info script]] clock_schedule.tcl]

# The spare groups keep their places while the tree's cells are legalised. The grade's larger tree pushed
# the west column's groups 30 um east, out of reach of the cells at the core's edge (run R32).
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement
schedule_sram_clocks $::env(REPORTS_DIR)/sram_advance.txt
