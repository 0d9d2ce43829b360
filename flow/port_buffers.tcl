# Input ports drive buffers, never a register. Timing repair at placement moved the pixel reset's
# synchronizer flop onto the port's net in the 140 MHz grade (run R25), so such flops go behind a
# buffer of their own.
proc buffer_port_registers {} {
    set buffered 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $pins] == 0} continue
        set name "port_buffer_[incr buffered]"
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $name -net_name $name
        puts "port buffers: [$bterm getName] drives [llength $pins] registers through $name"
    }
    return $buffered
}
