# Metal-only respin on the routed base: saturating histogram counts and the sticky STATUS[10] flag,
# made from spare cells by rewiring alone. No cell is added, removed or moved, and no clock buffer
# is touched. The touched nets are routed again; the rest of the wiring stays.
#   per lane: all_ones = NOR4(NAND4(count_value[3:0]), .. NAND4(count_value[15:12]))
#             count_increment = INV(all_ones), in place of the tie-high on the adder's carry in
#             saturation_n = NAND2(count[3], all_ones)
#   sticky:   any = NAND4(saturation_n of the four lanes)
#             clear = INV(NAND2(status_write, wdata_hold[10]))
#             keep = NOR2(saturation_flag_n, clear)
#             D = MUX2(S any, A1 any, A0 keep) into a spare scan flop on a pix_clk leaf, spliced into
#             a scan chain; its Q drives STATUS[10] of the read multiplexer in place of the tie-low.
read_db $::env(ODB)
source [file join [file dirname [info script]] .. fastroute.tcl]
source [file join [file dirname [info script]] .. route_layers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The base's metal fill is removed, and made again on the changed layout as on the base (flow/fill.mk),
# so that the change is routed as on an unfilled layout.
set base_fills [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set report [open $::env(ECO_REPORT) w]
set touched {}
set gates {saturation {} sticky {}}

proc note {text} {
    puts "respin: $text"
    puts $::report $text
}
note "base metal fill removed: $base_fills shapes"
proc inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "respin: no instance $name"
    }
    return $inst
}
proc unescaped {name} {
    string map {\\[ [ \\] ]} $name
}
# the flip-flop whose unescaped name matches the pattern (exactly one)
proc find_flop {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [unescaped [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "respin: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}
# the net of that unescaped name, or "" where there is none
proc net_named {name} {
    foreach net [[ord::get_db_block] getNets] {
        if {[unescaped [$net getName]] eq $name} {
            return $net
        }
    }
    return ""
}
proc find_net {name} {
    set net [net_named $name]
    if {$net eq ""} {
        error "respin: no net $name"
    }
    return $net
}
# The input net of the inverter that drives a net in the synthesized netlist (SYNTH_NETLIST), or an
# error where its driver is no inverter. The routed repair may take out an inverter pair, and the
# net between the two then no longer stands in the layout, while the inverter's input, its
# complement, does.
proc synthesized_inverter_input {name} {
    if {![info exists ::env(SYNTH_NETLIST)]} {
        error "respin: no net $name, and no synthesized netlist (SYNTH_NETLIST) to trace it in"
    }
    set channel [open $::env(SYNTH_NETLIST)]
    set text [read $channel]
    close $channel
    set at [string first ".Y(\\$name )" $text]
    if {$at < 0} {
        error "respin: no net $name, and no cell drives it in $::env(SYNTH_NETLIST)"
    }
    set start [expr {[string last ";" $text $at] + 1}]
    set end [string first ";" $text $at]
    set cell [string range $text $start $end]
    if {![regexp {^\s*(sg13g2_inv_\d+)\s} $cell -> master] || ![regexp {\.A\(\\?(\S+?) ?\)} $cell -> input]} {
        error "respin: no net $name, and its driver in the synthesized netlist is no inverter: [string trim $cell]"
    }
    return $input
}
proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "respin: [$inst getName]/$pin drives no net"
    }
    return $net
}
# moves one pin of a spare (or a base cell) onto a net, and records both nets as touched
proc wire {inst pin net {group ""}} {
    global touched gates
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "respin: [$inst getName] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched [$net getName] $net
    if {$group ne "" && [lsearch -exact [dict get $gates $group] [$inst getName]] < 0} {
        dict lappend gates $group [$inst getName]
    }
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "respin: net $name exists already"
    }
    $net setSigType SIGNAL
    return $net
}
proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
proc distance {a b} {
    lassign [location $a] ax ay
    lassign [location $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc midpoint {a b} {
    lassign [location $a] ax ay
    lassign [location $b] bx by
    list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]
}
# the spare grid inverter nearest to a point that no gate of the change uses yet
proc nearest_free_inverter {point} {
    global gates
    lassign $point x y
    set near ""
    set best 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_\d+_inv$} [$inst getName]]} continue
        if {[lsearch -exact [concat {*}[dict values $gates]] [$inst getName]] >= 0} continue
        lassign [location $inst] ix iy
        set reach [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$reach < $best} {
            set best $reach
            set near $inst
        }
    }
    if {$near eq ""} {
        error "respin: no free spare inverter near ($x, $y)"
    }
    return $near
}
proc tie_driven {net master} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getName] eq $master} {
            return 1
        }
    }
    return 0
}

# The net of a buffer tree, rooted where the given net's value is made, that lies nearest to a spare
# and has a load to spare under the fanout limit of 8. A new load then adds the least wire and breaks
# no fanout or capacitance limit (a reset leaf of 8 loads and a flop's output across a lane did, R16).
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}
proc tap {net inst} {
    set root $net
    while 1 {
        set driver [driver_of $root]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set tree [list $root]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && [is_buffer $load]} {
                set out [[$load findITerm X] getNet]
                if {$out ne "NULL" && [lsearch -exact $tree $out] < 0} {
                    lappend tree $out
                }
            }
        }
    }
    lassign [location $inst] x y
    set best ""
    set reach 1e9
    foreach candidate $tree {
        if {[loads_of $candidate] >= 8} continue
        foreach iterm [$candidate getITerms] {
            lassign [location [$iterm getInst]] ix iy
            set d [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$d < $reach} {
                set reach $d
                set best $candidate
            }
        }
    }
    if {$best eq ""} {
        error "respin: no net of [$net getName]'s tree has a load to spare"
    }
    return $best
}

# --- saturating counts, one lane at a time
set saturation_n {}
for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane"
    # the adder's carry in: combinational pins of the lane on a tie-high net
    set increment_pins {}
    foreach inst [$block getInsts] {
        if {[string first "$prefix." [unescaped [$inst getName]]] != 0 || [[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[tie_driven [$iterm getNet] sg13g2_tiehi]} {
                lappend increment_pins [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    if {[llength $increment_pins] == 0} {
        error "respin: lane $lane has no increment pin on a tie-high net"
    }
    set spare spare_lane${lane}
    set nand4 [list [inst ${spare}_nand4a] [inst ${spare}_nand4b] [inst ${spare}_nand4c] [inst ${spare}_nand4d]]
    set nor4 [inst ${spare}_nor4a]
    set inv [inst ${spare}_inva]
    set nand2 [inst ${spare}_nand2a]
    for {set bit 0} {$bit < 16} {incr bit} {
        set name "$prefix.count_value\[$bit\]"
        set net [net_named $name]
        set gate [lindex $nand4 [expr {$bit / 4}]]
        if {$net ne ""} {
            wire $gate [lindex {A B C D} [expr {$bit % 4}]] [tap $net $gate] saturation
            continue
        }
        # The routed repair took out the inverter pair around this bit, so its complement alone
        # stands; it comes through the free spare inverter nearest to the gate.
        set complement [find_net [unescaped [synthesized_inverter_input $name]]]
        set near ""
        set best 1e9
        foreach inst [$block getInsts] {
            if {![regexp {^spare_\d+_\d+_inv$} [$inst getName]]} continue
            if {[lsearch -exact [concat {*}[dict values $gates]] [$inst getName]] >= 0} continue
            set reach [distance $inst $gate]
            if {$reach < $best} {
                set best $reach
                set near $inst
            }
        }
        if {$near eq ""} {
            error "respin: no free spare inverter for $name"
        }
        wire $near A [tap $complement $near] saturation
        set restored [new_net respin_lane${lane}_count_value$bit]
        wire $near Y $restored saturation
        wire $gate [lindex {A B C D} [expr {$bit % 4}]] $restored saturation
        note [format "lane %d: count_value\[%d\] stands only as its complement %s in the layout, and comes through %s (%.0f um from %s)" \
            $lane $bit [$complement getName] [$near getName] $best [$gate getName]]
    }
    set nor4_pins {A B C D}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set net [new_net respin_lane${lane}_quarter$quarter]
        wire [lindex $nand4 $quarter] Y $net saturation
        wire $nor4 [lindex $nor4_pins $quarter] $net saturation
    }
    set all_ones [new_net respin_lane${lane}_all_ones]
    wire $nor4 Y $all_ones saturation
    wire $inv A $all_ones saturation
    set increment [new_net respin_lane${lane}_increment]
    wire $inv Y $increment saturation
    foreach pin $increment_pins {
        lassign $pin load name
        wire $load $name $increment
        note "lane $lane: [$load getName]/$name from the tie-high to the increment"
    }
    set count3 [find_flop "^g_lane\\\[$lane\\\]\\.u_lane\\.count\\\[3\\\]\\\$"]
    # count[3] comes through a pair of spare inverters where its flop stands far from the group: its
    # single-strength output would otherwise drive the long branch too (327 fF against 300, R16)
    set valid [tap [output_net $count3 Q] $nand2]
    if {[distance $count3 $nand2] > 150.0} {
        set near ""
        set best 1e9
        foreach inst [$block getInsts] {
            if {![regexp {^spare_\d+_\d+_inv$} [$inst getName]]} continue
            if {[lsearch -exact [concat {*}[dict values $gates]] [$inst getName]] >= 0} continue
            set reach [distance $inst $count3]
            if {$reach < $best} {
                set best $reach
                set near $inst
            }
        }
        set first_inv [new_net respin_lane${lane}_valid_n]
        wire $near A $valid sticky
        wire $near Y $first_inv sticky
        set valid [new_net respin_lane${lane}_valid]
        wire [inst ${spare}_invb] A $first_inv sticky
        wire [inst ${spare}_invb] Y $valid sticky
        note [format "lane %d: count\[3\] through %s (%.0f um from the flop) and %s_invb" $lane [$near getName] $best $spare]
    }
    wire $nand2 A $valid sticky
    wire $nand2 B $all_ones sticky
    set event [new_net respin_lane${lane}_saturation_n]
    wire $nand2 Y $event sticky
    lappend saturation_n $event
}

# --- the sticky flag: the STATUS read multiplexer's pin on the tie-low of u_saturation_tie
set status_pin ""
foreach inst [$block getInsts] {
    if {![string match "u_control_registers.*" [unescaped [$inst getName]]] || [[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [tie_driven [$iterm getNet] sg13g2_tielo]} {
            lappend status_pin [list $inst [[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $status_pin] != 1} {
    error "respin: [llength $status_pin] pins of u_control_registers on a tie-low net, not the one of STATUS\[10\]"
}
lassign [lindex $status_pin 0] status_cell status_name

# the sticky flag's own spare group, placed beside that pin in the base
set group spare_sticky
note [format "sticky flag from spare group %s, %.0f um from %s" $group [distance [inst ${group}_flop] $status_cell] [$status_cell getName]]
set flop [inst ${group}_flop]
set window_flag [find_flop {^u_control_registers\.window_miss_flag}]
foreach pin {RESET_B SCE} {
    wire $flop $pin [tap [[$window_flag findITerm $pin] getNet] $flop] sticky
}

# clock: the pix_clk leaf nearest to the flop that has a place left under the fanout limit of 8
set leaf ""
set best 1e9
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match "clknet_leaf_*pix_clk*" [$net getName]]} continue
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks >= 8 || $driver eq ""} continue
    set reach [distance $driver $flop]
    if {$reach < $best} {
        set best $reach
        set leaf $net
    }
}
if {$leaf eq ""} {
    error "respin: no pix_clk leaf with a free place"
}
note [format "clock from %s, its driver %.0f um away" [$leaf getName] $best]
set clock_tie [[[$flop findITerm CLK] getNet] getName]
wire $flop CLK $leaf sticky
note "flop clock pin off its tie net $clock_tie"

# scan: after the nearest scan flop of a pix_clk chain whose scan output feeds another flop's SCD
set before ""
set best 1e9
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbp* $master] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match *fab_clk* [$clock getName]]} continue
    set reach [distance $inst $flop]
    if {$reach >= $best} continue
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set feeds 0
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set feeds 1
        }
    }
    if {$feeds} {
        set best $reach
        set before $inst
    }
}
if {$before eq ""} {
    error "respin: no pix_clk scan flop that feeds another"
}
set chain_net [output_net $before Q]
set after ""
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set after [$iterm getInst]
    }
}
if {$after eq ""} {
    error "respin: [$before getName] ends its chain"
}
wire $flop SCD $chain_net sticky
# the chain that takes the flop: walk back from the flop before it to the chain's first flop
# (through the buffers that hold repair puts on scan paths)
proc scan_driver {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            return $driver
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "respin: scan path through [$driver getName], which is no buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "respin: scan path of over 50 buffers"
}
set first $before
while 1 {
    set driver [scan_driver [[$first findITerm SCD] getNet]]
    if {$driver eq ""} break
    set first $driver
}
set chains [open $::env(SCAN_CHAINS_IN)]
set lines [split [string trim [read $chains]] \n]
close $chains
set spliced ""
set out [open $::env(SCAN_CHAINS_OUT) w]
foreach line $lines {
    set fields [split $line " "]
    lassign $fields chain clock length head tail
    if {$head eq [$first getName]} {
        lset fields 2 [expr {$length + 1}]
        set spliced $chain
    }
    puts $out [join $fields " "]
}
close $out
if {$spliced eq ""} {
    error "respin: no chain starts at [$first getName]"
}
note "scan: chain $spliced is one flop longer"
set flag [new_net respin_saturation_flag]
wire $flop Q $flag sticky
wire $after SCD $flag
note "scan: [$before getName] -> [$flop getName] -> [$after getName]"
wire $status_cell $status_name $flag
note "STATUS\[10\]: [$status_cell getName]/$status_name from the tie-low to the flag"

set nand4 [inst ${group}_nand4]
set any [new_net respin_saturation_any]
foreach event $saturation_n pin {A B C D} {
    wire $nand4 $pin $event sticky
}
wire $nand4 Y $any sticky
set nand2 [inst ${group}_nand2]
set status_write [tap [find_net u_control_registers.status_write] $nand2]
set writer [driver_of $status_write]
# The write strobe's gate can stand a millimetre from the group, and alone it would drive that wire
# with an edge over the slow corner's limit (2.69 ns against 2.51, R39). Over 150 um it comes through
# a spare inverter near the middle of the way and one near the group.
if {$writer ne "" && [distance [$writer getInst] $nand2] > 150.0} {
    set middle [nearest_free_inverter [midpoint [$writer getInst] $nand2]]
    set write_n [new_net respin_status_write_n]
    wire $middle A $status_write sticky
    wire $middle Y $write_n sticky
    set last [nearest_free_inverter [location $nand2]]
    set status_write [new_net respin_status_write]
    wire $last A $write_n sticky
    wire $last Y $status_write sticky
    note [format "clear: the write strobe from %s (%.0f um away) through %s and %s" \
        [[$writer getInst] getName] [distance [$writer getInst] $nand2] [$middle getName] [$last getName]]
}
wire $nand2 A $status_write sticky
wire $nand2 B [tap [output_net [find_flop {^u_register_bridge\.wdata_hold\[10\]}] Q] $nand2] sticky
set clear_n [new_net respin_clear_n]
wire $nand2 Y $clear_n sticky
set inv [inst ${group}_inv]
wire $inv A $clear_n sticky
set clear [new_net respin_clear]
wire $inv Y $clear sticky
set nor2 [inst ${group}_nor2]
set flag_n [new_net respin_saturation_flag_n]
wire $flop Q_N $flag_n sticky
wire $nor2 A $flag_n sticky
wire $nor2 B $clear sticky
set keep [new_net respin_keep]
wire $nor2 Y $keep sticky
set mux [inst ${group}_mux2]
wire $mux S $any sticky
wire $mux A1 $any sticky
wire $mux A0 $keep sticky
set next [new_net respin_saturation_next]
wire $mux X $next sticky
wire $flop D $next sticky

# gate counts
dict for {change cells} $gates {
    note "$change: [llength $cells] spare cells: [join [lsort $cells] { }]"
    if {[llength $cells] > 30} {
        error "respin: $change takes [llength $cells] cells, over 30"
    }
}

# the touched nets are routed again, the rest keeps its wires
set names [lsort [dict keys $touched]]
note "[llength $names] nets touched"
global_route -start_incremental
foreach name $names {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 0
set open 0
foreach name $names {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        note "unrouted: $name"
        incr open
    }
}
note "unrouted touched nets: $open"
close $report
write_db $::env(ECO_ODB)
