# Capture flops of each SRAM: flops whose data input the macro's output reaches directly or
# through buffers that repair put in between.
proc sram_capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master findMTerm SCE] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                        lappend flops $inst
                    } elseif {[string match sg13g2_buf_* [$master getName]]} {
                        set output [[$inst findITerm X] getNet]
                        if {$output ne "NULL"} {
                            lappend next $output
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $flops]
}

proc sram_clock_pins {macro} {
    set pins {}
    foreach name {CLK A_CLK B_CLK} {
        set iterm [$macro findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins "[$macro getName]/$name"]
        }
    }
    return $pins
}

# Latest arrival at the macro's clock pins and earliest at its capture flops, late and early.
proc sram_clock_order {macro} {
    set order {}
    foreach kind {max min} {
        set macro_arrival -1e9
        foreach pin [sram_clock_pins $macro] {
            set macro_arrival [expr {max($macro_arrival, [get_property $pin arrival_${kind}_rise])}]
        }
        set flop_arrival 1e9
        foreach flop [sram_capture_flops $macro] {
            set pin [get_pins "[$flop getName]/CLK"]
            set flop_arrival [expr {min($flop_arrival, [get_property $pin arrival_${kind}_rise])}]
        }
        lappend order $macro_arrival $flop_arrival
    }
    return $order
}

proc report_sram_clock_order {file} {
    set out [open $file w]
    puts $out [format "%-60s %8s %8s %8s %8s" macro late_sram late_flop early_sram early_flop]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [sram_clock_order $inst] late_macro late_flop early_macro early_flop
        puts $out [format "%-60s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $late_macro $late_flop $early_macro $early_flop]
    }
    close $out
}

# The capture flops that the tree clocks ahead of their macro, at either corner, go behind one
# more buffer on their own leaf, so that the macro is clocked first. The read path has about
# 0.3 ns to spare, and the capture flops' own paths onward have several ns. Raising the macro
# a level up the tree instead left its clock pin on a long upper net, with a 0.57 ns edge.
proc order_sram_clocks {} {
    set changes 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [sram_clock_order $inst] late_macro late_flop early_macro early_flop
        if {$late_macro <= $late_flop && $early_macro <= $early_flop} continue
        set leaves {}
        foreach flop [sram_capture_flops $inst] {
            set pin [get_pins "[$flop getName]/CLK"]
            if {[get_property $pin arrival_max_rise] < $late_macro || [get_property $pin arrival_min_rise] < $early_macro} {
                dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
            }
        }
        # the capture flops are dont_touch, which also bars new wiring to their pins
        dict for {net flops} $leaves {
            foreach flop $flops {
                $flop setDoNotTouch 0
            }
            set pins [get_pins [lmap flop $flops { string cat [$flop getName] /CLK }]]
            set buffer "sram_clock_[incr ::sram_clock_buffers]"
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $buffer -net_name $buffer
            foreach flop $flops {
                $flop setDoNotTouch 1
            }
            incr changes
        }
    }
    puts "sram clock order: $changes leaves delayed"
    return $changes
}
