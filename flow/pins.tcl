source [file join [file dirname [info script]] regions.tcl]

set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ports of the block whose names match a pattern, buses in bit order.
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the pins evenly over a stretch of one edge, centred, at most max_pitch um apart.
proc spread_pins {names edge from to {max_pitch 4.0}} {
    upvar die_left left die_right right die_bottom bottom die_top top
    set count [llength $names]
    if {$count == 0} return
    set pitch [expr {min($max_pitch, ($to - $from) / ($count + 1.0))}]
    set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
    foreach name $names {
        switch $edge {
            west { set layer Metal3; set location [list $left $start] }
            east { set layer Metal3; set location [list $right $start] }
            south { set layer Metal2; set location [list $start $bottom] }
            north { set layer Metal2; set location [list $start $top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# west: channel A into channel A, channel B and the pixel clock shared over the B channels
spread_pins [ports_like a_*] west {*}$region(channel_a)
set west_b [concat [ports_like b_*] pix_rst_n pix_clk]
set share [expr {int(ceil([llength $west_b] / double([llength $region(channels_b)])))}]
foreach channel $region(channels_b) {
    spread_pins [lrange $west_b 0 [expr {$share - 1}]] west {*}$channel
    set west_b [lrange $west_b $share end]
}

# east: lanes 0 and 1 leave by channel 01, lanes 2 and 3 by channel 23
set lanes_01 {out_vsync out_hsync out_de}
set lanes_23 {}
foreach name [ports_like out_data*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit / 36 < 2} {
        lappend lanes_01 $name
    } else {
        lappend lanes_23 $name
    }
}
spread_pins $lanes_01 east {*}$region(channel_01)
spread_pins $lanes_23 east {*}$region(channel_23)

# north: ahb-lite and the fabric clock over the centre region
set centre_left [expr {$region(west_edge) + $region(halo)}]
set centre_right [expr {$region(east_edge) - $region(halo)}]
spread_pins [concat fab_clk fab_rst_n [ports_like ahb_*]] north $centre_left $centre_right

# south: each chain's scan input beside its output along the whole edge, test controls in the middle
set test_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_pins test_mode scan_en
for {set chain 8} {$chain < 16} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test_pins south $region(left) $region(right) 200.0
