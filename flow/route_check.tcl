# Detailed routing starts only from a global route without overflow: its last incremental pass
# writes the edges that are still over capacity.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    if {$overflow > 0} {
        error "global route ends with $overflow gcell edges over capacity ($report)"
    }
}
