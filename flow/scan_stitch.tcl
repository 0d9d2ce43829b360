set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_counts {pix_clk 15 fab_clk 1}
set first_chain {pix_clk 0 fab_clk 15}

# Returns the port that clocks a pin, through clock gates and buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} continue
            foreach pin {CLK A} {
                set next [[$load getInst] findITerm $pin]
                if {$next ne "NULL"} break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Returns the flip-flop of the same synchronizer that this one's output reaches, directly
# or through one gate.
proc next_stage {inst members} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach load [$net getITerms] {
        set reader [$load getInst]
        if {[$reader getName] in $members && [[$load getMTerm] getName] eq "D"} {
            return [$reader getName]
        }
        if {[[$reader getMaster] findMTerm SCE] ne "NULL"} continue
        foreach output [$reader getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach second [[$output getNet] getITerms] {
                set candidate [[$second getInst] getName]
                if {$candidate in $members && [[$second getMTerm] getName] eq "D"} {
                    return $candidate
                }
            }
        }
    }
    return ""
}

# scan flip-flops by clock, synchronizers kept whole; a synchronizer is an instance whose own
# name matches one of SYNCHRONIZER_INSTANCES
array set unit_members {}
array set unit_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} continue
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set clock_port [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_counts $clock_port]} {
        error "scan stitch: [$inst getName] is clocked from '$clock_port'"
    }
    set name [$inst getName]
    set key $name
    set parent [string range $name 0 [expr {[string last . $name] - 1}]]
    foreach pattern $::env(SYNCHRONIZER_INSTANCES) {
        if {[string match $pattern [lindex [split $parent .] end]]} {
            set key $parent
        }
    }
    lappend unit_members($key) $name
    set unit_clock($key) $clock_port
}

# Orders a synchronizer so that every first stage is followed by the stage it feeds.
proc stage_order {members} {
    set readers {}
    foreach name $members {
        set next [next_stage [[ord::get_db_block] findInst $name] $members]
        dict set readers $name $next
    }
    set fed [lmap name $members { dict get $readers $name }]
    set ordered {}
    foreach name $members {
        if {$name in $fed} continue
        while {$name ne "" && $name ni $ordered} {
            lappend ordered $name
            set name [dict get $readers $name]
        }
    }
    foreach name $members {
        if {$name ni $ordered} {
            lappend ordered $name
        }
    }
    return $ordered
}

# Units in serpentine order over vertical stripes, left to right.
foreach clock [dict keys $chain_counts] {
    set units {}
    set flops 0
    foreach key [array names unit_members] {
        if {$unit_clock($key) ne $clock} continue
        set members [stage_order $unit_members($key)]
        set x 0.0
        set y 0.0
        foreach name $members {
            set location [[$block findInst $name] getLocation]
            set x [expr {$x + [lindex $location 0] / double($dbu)}]
            set y [expr {$y + [lindex $location 1] / double($dbu)}]
        }
        set count [llength $members]
        lappend units [list [expr {$x / $count}] [expr {$y / $count}] $members]
        incr flops $count
    }
    set core [$block getCoreArea]
    set area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set stripe [expr {max(10.0, 2.0 * sqrt($area / max(1, [llength $units])))}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {int($x / $stripe)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set chains [dict get $chain_counts $clock]
    set chain [dict get $first_chain $clock]
    set last_chain [expr {$chain + $chains - 1}]
    set taken 0
    set chain_members($chain) {}
    foreach entry $keyed {
        set members [lindex $entry 2 2]
        set share [expr {round(($chain - [dict get $first_chain $clock] + 1) * double($flops) / $chains)}]
        if {$chain < $last_chain && $taken >= $share} {
            incr chain
            set chain_members($chain) {}
        }
        lappend chain_members($chain) {*}$members
        incr taken [llength $members]
    }
    set clock_of_chain($clock) [list [dict get $first_chain $clock] $last_chain]
}

# Connects one chain from its scan input through every SCD to a scan output gated by scan_en.
proc stitch_chain {chain names} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }

    # port buffers: the chains come after the flow buffers the ports, and repair must keep them
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $net
    $buffer setLocation [[[lindex [$input getBPins] 0] getBBox] xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_$chain\_[llength [$block getNets]]"]
            $q connect $net
        }
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] eq "sg13g2_tielo" && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                break
            }
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm X] connect $port_net
    $output connect $port_net

    set x [[[lindex [$output getBPins] 0] getBBox] xMin]
    foreach inst [list $gate $buffer] {
        $inst setLocation $x [$core yMin]
        $inst setPlacementStatus PLACED
    }
    $buffer setDoNotTouch 1
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
foreach clock [dict keys $chain_counts] {
    lassign $clock_of_chain($clock) from to
    for {set chain $from} {$chain <= $to} {incr chain} {
        stitch_chain $chain $chain_members($chain)
        puts $report "$chain $clock [llength $chain_members($chain)] [lindex $chain_members($chain) 0] [lindex $chain_members($chain) end]"
    }
}
close $report
puts "scan stitch: [array size unit_members] units in [expr {[dict get $chain_counts pix_clk] + 1}] chains"
