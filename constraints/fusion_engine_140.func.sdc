# 140 MHz speed grade: the base's functional constraints at a pixel period of 7.142857 ns
set ::pix_period 7.142857

# The bridge holds the address 40 ns and the write data 20 ns before its request rises, and the
# pixel side reads them no earlier than three pixel edges after that, behind the two-flop
# synchronizer and the edge detect. The read data is held a pixel period before the acknowledge
# rises and is taken two fabric edges after the acknowledge's synchronizer. Two pixel periods are
# therefore less than the shortest time that either direction leaves.
set ::crossing_bound [expr {2 * $::pix_period}]

source [file join [file dirname [file normalize [info script]]] fusion_engine.func.sdc]
