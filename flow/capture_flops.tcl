source [file join [file dirname [info script]] regions.tcl]

# Each SRAM output is captured by a flop at the macro's pins. The flops are placed before global
# placement, in pin order on the rows just outside the halo, and held there while the rest is
# placed. Left to the placer, the histogram's capture flops followed the update loop to the
# west end of their channel, up to 700 um from their pins, and the read missed its 0.3 ns.
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set captured 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_south [expr {[$inst getOrient] in {R0 MY}}]
    if {$pins_south} {
        set first_row [expr {floor(([$box yMin] / double($dbu) - $region(halo) - $region(bottom)) / $region(row_height)) - 1}]
        set step -1
    } else {
        set first_row [expr {ceil(([$box yMax] / double($dbu) + $region(halo) - $region(bottom)) / $region(row_height))}]
        set step 1
    }

    set flops {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} continue
            lappend flops [list [expr {[[$iterm getBBox] xMin] / double($dbu)}] $flop]
        }
    }

    # a flop takes the nearest row in which it clears the flop before it
    set row_end {}
    foreach entry [lsort -real -index 0 $flops] {
        lassign $entry pin_x flop
        set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
        set x [expr {$region(left) + floor(($pin_x - $width / 2 - $region(left)) / $region(site_width)) * $region(site_width)}]
        set row 0
        while {[dict exists $row_end $row] && [dict get $row_end $row] > $x} {
            incr row
        }
        dict set row_end $row [expr {$x + $width}]
        set y [expr {round(($region(bottom) + ($first_row + $step * $row) * $region(row_height)) * $dbu)}]
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation [expr {round($x * $dbu)}] $y
        $flop setPlacementStatus FIRM
        incr captured
    }
}
puts "capture flops: $captured placed beside their macro pins"
source [file join [file dirname [info script]] lane_regions.tcl]
