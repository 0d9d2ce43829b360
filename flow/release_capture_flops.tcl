# The capture flops stay fixed through detailed placement, whose wire length pass took them
# back to their loads, and are free for legalization after it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
        $inst setPlacementStatus PLACED
    }
}
