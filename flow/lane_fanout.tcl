# Nets that one driver spreads over several lanes get a buffer beside each lane's loads, fed from one
# stronger buffer beside the driver. Synthesis shares logic of common inputs across the lanes, such as
# the table builder's read address selected against the AHB address for all four histogram read
# ports: in R12 that net reached the lanes' port multiplexers, 800 um apart, at a 0.95 ns edge at
# maximum RC through one repair buffer, and a histogram address pin behind it had missed its 0.595 ns
# limit in R10. Clock, reset, scan and test pins are left to their own trees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread_um 300.0
set reach_um 100.0
set skipped_pins {CLK RESET_B SCD SCE GATE}
set lane_buffers 0
set root_buffers 0
set index 0

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set lanes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {[[$iterm getMTerm] getName] in $skipped_pins || [[$iterm getInst] isDoNotTouch]} continue
        if {[regexp {^g_lane\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> lane]} {
            dict lappend lanes $lane $iterm
        }
    }
    if {$driver eq "" || [dict size $lanes] < 2 || [[$driver getInst] isDoNotTouch]} continue
    set ys {}
    set xs {}
    dict for {lane iterms} $lanes {
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$spread < $spread_um} continue
    lappend candidates [list $net $driver $lanes]
}

foreach candidate $candidates {
    lassign $candidate net driver lanes
    lassign [[$driver getInst] getLocation] dx dy
    set inputs {}
    dict for {lane iterms} $lanes {
        set xs {}
        set ys {}
        set pins {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        if {abs($cx - $dx / double($dbu)) + abs($cy - $dy / double($dbu)) < $reach_um} continue
        set name lane_fanout_[incr index]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $cx $cy] \
            -buffer_name $name -net_name $name]
        lappend inputs [get_pins "[get_full_name $buffer]/A"]
        incr lane_buffers
    }
    if {[llength $inputs] >= 2} {
        set name lane_fanout_root_[incr index]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $inputs \
            -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] -buffer_name $name -net_name $name
        incr root_buffers
    }
}
puts "lane fanout: [llength $candidates] nets spread over lanes, $lane_buffers lane buffers, $root_buffers root buffers"
