source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

# capture flops, once stitched, are kept from repair
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
source [file join [file dirname [info script]] lane_fanout.tcl]
