# Every cell must stand within 80 um of a spare group's centre, so that a metal-only change finds spares
# near it. The 140 MHz grade's clock tree pushed the west column's groups 30 um east while its cells were
# legalised, which left 162 cells beyond the reach, the farthest a repair buffer 103 um from a group (run R32). Such a cell is
# moved towards its nearest group, the rest stay locked, and the nets of the moved cells are routed again.
proc spare_group_centres {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
        regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
        set box [$inst getBBox]
        dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set centres {}
    dict for {group points} $members {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    return $centres
}

proc cells_out_of_reach {centres reach} {
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || ![string match sg13g2_* $master]} continue
        if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best 1e18
        set nearest {}
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $best} {
                set best $distance
                set nearest $centre
            }
        }
        if {$best > $reach} {
            lappend far [list $inst $best $nearest]
        }
    }
    return $far
}

proc bring_cells_into_reach {reach_um aim_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far [cells_out_of_reach [spare_group_centres] [expr {$reach_um * $dbu}]]
    if {[llength $far] == 0} {
        puts "spare reach: every cell within $reach_um um of a spare group"
        return 0
    }

    # the far cells move to the aim's distance from their group, the rest stay locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets {}
    foreach entry $far {
        lassign $entry inst distance centre
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set scale [expr {$aim_um * $dbu / $distance}]
        set new_x [expr {round([lindex $centre 0] + ($x - [lindex $centre 0]) * $scale - [$box getDX] / 2.0)}]
        set new_y [expr {round([lindex $centre 1] + ($y - [lindex $centre 1]) * $scale - [$box getDY] / 2.0)}]
        $inst setPlacementStatus PLACED
        $inst setLocation $new_x $new_y
        puts [format "spare reach: %s moved from %.1f um of its group towards it" [$inst getName] [expr {$distance / $dbu}]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0

    set left [cells_out_of_reach [spare_group_centres] [expr {$reach_um * $dbu}]]
    puts "spare reach: [llength $far] cells moved, [llength $left] still beyond $reach_um um"
    return [llength $far]
}
