# SRAM clock advance, for a speed grade whose read paths are longer than the period allows
# (*Design plan of the image fusion engine*, section "Speed grade 140 MHz"). Each macro clock pin
# gets a negative clock latency before the tree is built, and the tree builder realises it as skew
# (CTS_ARGS -latency_as_skew). The advance is sized per pin from the placed design, with ideal
# clocks: what the read paths out of the pin lack, bounded by what the paths into the same port
# have to spare.

source [file join [file dirname [info script]] clock_order.tcl]

# inputs of one port of a macro, without clock, delay tie and test pins
proc port_inputs {macro port} {
    set pins {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_* $name] || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[string match ${port}_CLK $name] || [string match ${port}_DLY $name] || [string match ${port}_BIST* $name]} continue
        lappend pins [get_pins "[$macro getName]/$name"]
    }
    return $pins
}

proc port_outputs {macro port} {
    set pins {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_DOUT* $name] || [$iterm getNet] eq "NULL"} continue
        lappend pins [get_pins "[$macro getName]/$name"]
    }
    return $pins
}

proc worst_pin_slack {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# clock pins of a macro as {port pin}, A_CLK and B_CLK apart
proc clock_ports {macro} {
    set ports {}
    foreach port {A B} {
        set iterm [$macro findITerm ${port}_CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend ports $port [get_pins "[$macro getName]/${port}_CLK"]
        }
    }
    return $ports
}

# slack of each port's paths: out (read data to the capture flops) and in (address, data and
# enables), setup and hold
proc port_slacks {macro port} {
    set out [port_outputs $macro $port]
    set in [port_inputs $macro $port]
    return [list [worst_pin_slack $out max] [worst_pin_slack $in max] [worst_pin_slack $out min] [worst_pin_slack $in min]]
}

proc round_ps {value} {
    return [expr {round($value * 100.0) / 100.0}]
}

proc schedule_sram_clocks {file} {
    set aim_out $::env(SRAM_ADVANCE_AIM)
    set keep_in $::env(SRAM_ADVANCE_KEEP)
    set most $::env(SRAM_ADVANCE_MAX)
    set spread $::env(SRAM_PORT_SPREAD)
    set out [open $file w]
    puts $out [format "%-46s %-5s %8s %8s %8s %8s %8s" macro pin out_ns in_ns need_ns room_ns advance_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set advances {}
        foreach {port pin} [clock_ports $inst] {
            lassign [port_slacks $inst $port] out_slack in_slack
            set need [expr {$out_slack < 1e8 ? max(0.0, $aim_out - $out_slack) : 0.0}]
            set room [expr {max(0.0, min($most, $in_slack - $keep_in))}]
            dict set advances $port [list $out_slack $in_slack $need $room [expr {min($need, $room)}]]
        }

        # The read port may lead the write port by the spread at most, so that a word written on B is
        # read on A no less than a period minus the spread later. The write port is moved up with the
        # read port where its own paths allow, and the read port is held back where they do not.
        if {[dict exists $advances A] && [dict exists $advances B]} {
            lassign [dict get $advances A] out_a in_a need_a room_a advance_a
            lassign [dict get $advances B] out_b in_b need_b room_b advance_b
            set advance_b [expr {min($room_b, max($advance_b, $advance_a - $spread))}]
            set advance_a [expr {min($advance_a, $advance_b + $spread)}]
            dict set advances A [list $out_a $in_a $need_a $room_a $advance_a]
            dict set advances B [list $out_b $in_b $need_b $room_b $advance_b]
        }

        foreach {port pin} [clock_ports $inst] {
            lassign [dict get $advances $port] out_slack in_slack need room advance
            set advance [round_ps $advance]
            if {$advance > 0} {
                set_clock_latency [expr {-$advance}] $pin
            }
            puts $out [format "%-46s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f" [$inst getName] ${port}_CLK \
                [expr {min($out_slack, 99.0)}] [expr {min($in_slack, 99.0)}] $need $room $advance]
        }
    }
    close $out
}

# The built schedule, per clock pin: its lead over the capture flops, late, and the setup and hold
# slack of the paths out of and into the port.
proc report_sram_schedule {file} {
    set out [open $file w]
    puts $out [format "%-46s %-5s %9s %9s %9s %9s %9s %9s" macro pin arrival_ns lead_ns \
        setup_out setup_in hold_out hold_in]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set flops [sram_capture_flops $inst]
        foreach {port pin} [clock_ports $inst] {
            set arrival [get_property $pin arrival_max_rise]
            set lead NA
            if {[llength [port_outputs $inst $port]] > 0 && [llength $flops] > 0} {
                set earliest 1e9
                foreach flop $flops {
                    set earliest [expr {min($earliest, [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise])}]
                }
                set lead [format %.3f [expr {$earliest - $arrival}]]
            }
            lassign [port_slacks $inst $port] setup_out setup_in hold_out hold_in
            puts $out [format "%-46s %-5s %9.3f %9s %9.3f %9.3f %9.3f %9.3f" [$inst getName] ${port}_CLK $arrival $lead \
                [expr {min($setup_out, 99.0)}] [expr {min($setup_in, 99.0)}] [expr {min($hold_out, 99.0)}] \
                [expr {min($hold_in, 99.0)}]]
        }
    }
    close $out
}

# A two-port macro's write clock joins its read clock's leaf after the tree is built, so that both
# ports take one edge and a word written on one port is read on the other a whole period later.
proc join_port_clocks {} {
    set joined 0
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set read [$inst findITerm A_CLK]
        set write [$inst findITerm B_CLK]
        if {$read eq "NULL" || $write eq "NULL" || [$read getNet] eq "NULL" || [$write getNet] eq "NULL"} continue
        set net [$read getNet]
        set leaf [$write getNet]
        if {$net eq $leaf} continue
        $write disconnect
        $write connect $net

        # the write clock's own leaf buffer goes once it drives nothing
        set loads 0
        set driver NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && $driver ne "NULL"} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        }
        incr joined
    }
    puts "sram clocks: $joined write clocks joined to their read clock's leaf"
    return $joined
}

# Read paths of a macro that are still short once the tree is built: its capture flops go behind one
# more buffer on leaves of their own, a round at a time, where the paths out of them have room. The
# tree builds an asked advance only to about 0.2 ns either way, and the line stores' reads missed by
# up to 0.16 ns with their capture flops' outgoing paths at 2.4 ns or more (runs R27 to R31). The
# histograms' capture flops, whose paths into the table builder had 0.2 to 0.9 ns, are delayed only if
# that room holds.
proc delay_short_captures {aim room rounds} {
    set delayed 0
    for {set round 0} {$round < $rounds} {incr round} {
        set changes 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            lassign [macro_read_slacks $inst] read
            if {$read >= $aim} continue
            set flops [sram_capture_flops $inst]
            set outgoing 1e9
            foreach flop $flops {
                set slack [get_property [get_pins "[$flop getName]/Q"] slack_max]
                if {$slack ne ""} {
                    set outgoing [expr {min($outgoing, $slack)}]
                }
            }
            if {$outgoing < $room + $aim - $read} continue
            set leaves {}
            foreach flop $flops {
                dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
            }
            dict for {net group} $leaves {
                foreach flop $group {
                    $flop setDoNotTouch 0
                }
                set pins [get_pins [lmap flop $group { string cat [$flop getName] /CLK }]]
                set buffer "sram_capture_clock_[incr ::sram_capture_buffers]"
                insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $buffer -net_name $buffer
                foreach flop $group {
                    $flop setDoNotTouch 1
                }
            }
            puts [format "sram clocks: round %d, %s read %.3f ns, capture flops delayed one buffer" $round [$inst getName] $read]
            incr changes
        }
        incr delayed $changes
        if {$changes == 0} break
        estimate_parasitics -placement
    }
    return $delayed
}

proc macro_read_slacks {macro} {
    set read 1e9
    foreach {port pin} [clock_ports $macro] {
        set read [expr {min($read, [worst_pin_slack [port_outputs $macro $port] max])}]
    }
    return [list $read]
}
