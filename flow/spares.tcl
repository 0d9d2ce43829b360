source [file join [file dirname [info script]] regions.tcl]

set db [ord::get_db]
# A grid pitch of 110 um leaves no point farther than 78 um from a group.
set pitch 110.0
set kinds {
    nand2 sg13g2_nand2_1 nand4 sg13g2_nand4_1 nor2 sg13g2_nor2_1 nor4 sg13g2_nor4_1
    inv sg13g2_inv_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbp_1
}
# each tie cell drives at most eight inputs
set ties {
    0 {nand2 {A B} nand4 {A B C D} inv {A}}
    1 {nor2 {A B} nor4 {A B C D}}
    2 {mux2 {A0 A1 S} flop {D SCD SCE CLK RESET_B}}
}

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] / double($dbu) - $region(halo) - 5}] \
        [expr {[$box yMin] / double($dbu) - $region(halo) - 5}] \
        [expr {[$box xMax] / double($dbu) + $region(halo) + 5}] \
        [expr {[$box yMax] / double($dbu) + $region(halo) + 5}]]
}

# Moves a group off a macro and its halo, to the nearest edge inside the core.
proc free_point {x y keepouts} {
    global region
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set best ""
        foreach {distance nx ny} [list \
            [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
            [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top] {
            if {$nx < $region(left) || $nx > $region(right) - 30 || $ny < $region(bottom) || $ny > $region(top) - 10} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $nx $ny]
            }
        }
        if {$best eq ""} {
            return ""
        }
        lassign $best -> x y
    }
    return [list $x $y]
}

set spare_groups 0
set columns [expr {int(ceil(($region(right) - $region(left)) / $pitch))}]
set rows [expr {int(ceil(($region(top) - $region(bottom)) / $pitch))}]
set column_pitch [expr {($region(right) - $region(left)) / $columns}]
set row_pitch [expr {($region(top) - $region(bottom)) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set point [free_point \
            [expr {$region(left) + ($column + 0.5) * $column_pitch}] \
            [expr {$region(bottom) + ($row + 0.5) * $row_pitch}] $keepouts]
        if {$point eq ""} continue
        lassign $point x y
        set prefix "spare_${column}_${row}"
        set cells {}
        set offset 0.0
        foreach {kind master} $kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            dict set cells $kind $inst
            set offset [expr {$offset + 5.0}]
        }
        dict for {index loads} $ties {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie$index]
            $tie setLocation [expr {round(($x + 2.0 * $index) * $dbu)}] [expr {round(($y + 3.78) * $dbu)}]
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${prefix}_low$index]
            [$tie findITerm L_LO] connect $net
            dict for {kind pins} $loads {
                foreach pin $pins {
                    [[dict get $cells $kind] findITerm $pin] connect $net
                }
            }
            $tie setDoNotTouch 1
        }
        dict for {kind inst} $cells {
            # a spare flop stays free, because the clock tree builder stops at a kept flop
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        incr spare_groups
    }
}

# Beside each lane's count increment, the cells of the respin's saturating count: four NAND4, a NOR4
# and an inverter make the increment from an all-ones detect of the kept operand count_value, and a
# NAND2 the lane's saturation event. The grid's groups are 110 um apart with one NAND4 each, so the
# detect would otherwise reach over several groups and lengthen the update loop. The NOR4 and the
# inverter are of double strength, since the detect runs inside the loop; the event's NAND2 is of
# double strength, since it drives the long wire to the sticky flag, up to 1.5 mm away: at single
# strength that wire took 2.2 ns (R15). One more of each kind is kept in hand. Inputs are tied low
# through tie cells of at most eight loads.
set lane_kinds {
    nand4a sg13g2_nand4_1 nand4b sg13g2_nand4_1 nand4c sg13g2_nand4_1 nand4d sg13g2_nand4_1
    nand4e sg13g2_nand4_1 nor4a sg13g2_nor4_2 nor4b sg13g2_nor4_2 inva sg13g2_inv_2 invb sg13g2_inv_2
    nand2a sg13g2_nand2_2 nand2b sg13g2_nand2_2
}
set lane_groups 0
set lane_points {}
# drivers of each lane's operand nets, and the adder's carry-in pins, which a tie-high drives, by lane
set operand_drivers {}
foreach net [$block getNets] {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.count_value\\?\[\d+\\?\]$} [$net getName] -> lane]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend operand_drivers $lane [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$load getMaster] isSequential]
            && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$load getName] -> lane]} {
            # counted four times: the detect's output drives these pins
            dict lappend operand_drivers $lane $load $load $load $load
        }
    }
}
for {set lane 0} {$lane < 16} {incr lane} {
    set xs {}
    set ys {}
    foreach inst [expr {[dict exists $operand_drivers $lane] ? [dict get $operand_drivers $lane] : {}}] {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    if {[llength $xs] == 0} {
        if {$lane == 0} {
            error "spares: no driver of g_lane\[0\].u_lane.count_value found"
        }
        break
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - 25.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set point [free_point $x $y $keepouts]
    if {$point eq ""} {
        error "spares: no free place beside lane $lane's increment"
    }
    lassign $point x y
    set offset 0.0
    set loads {}
    set lane_cells {}
    foreach {kind master} $lane_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_lane${lane}_$kind]
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend lane_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set offset [expr {$offset + 5.0}]
    }
    set index 0
    while {[llength $loads]} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_lane${lane}_tie$index]
        $tie setLocation [expr {round(($x + 5.0 * $index) * $dbu)}] [expr {round(($y + 3.78) * $dbu)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block spare_lane${lane}_low$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $loads 0 7] {
            $iterm connect $net
        }
        set loads [lrange $loads 8 end]
        $tie setDoNotTouch 1
        incr index
    }
    foreach inst $lane_cells {
        $inst setDoNotTouch 1
    }
    lappend lane_points [list $x $y]
    puts [format "spares: lane %d detect group at (%.1f, %.1f) um" $lane $x $y]
    incr lane_groups
}
if {$lane_groups == 0} {
    error "spares: no lane detect groups"
}

# The cells of the respin's sticky flag: a scan flop with reset, a NAND4 that joins the lanes' events,
# a NAND2 and an inverter for the clear, a NOR2 and a MUX2 for the next state. They stand at the middle
# of the four lanes' detect groups, or at the nearest place free of macros, since the events arrive
# late in the cycle and the flag has 4 ns to spare on its way to the STATUS read multiplexer (R15).
# Named apart from the grid, so that the respin's sign-off can name the flop that joins the clock tree.
set x [expr {[tcl::mathop::+ {*}[lmap point $lane_points {lindex $point 0}]] / [llength $lane_points]}]
set y [expr {[tcl::mathop::+ {*}[lmap point $lane_points {lindex $point 1}]] / [llength $lane_points]}]
set point [free_point $x $y $keepouts]
if {$point eq ""} {
    error "spares: no free place for the sticky flag's group"
}
lassign $point x y
set sticky_kinds {flop sg13g2_sdfrbp_1 nand4 sg13g2_nand4_1 nand2 sg13g2_nand2_1 inv sg13g2_inv_1 nor2 sg13g2_nor2_1 mux2 sg13g2_mux2_1}
set offset 0.0
set loads {}
set sticky_cells {}
foreach {kind master} $sticky_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_sticky_$kind]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend sticky_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend loads $iterm
        }
    }
    set offset [expr {$offset + 5.0}]
}
set index 0
while {[llength $loads]} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_sticky_tie$index]
    $tie setLocation [expr {round(($x + 5.0 * $index) * $dbu)}] [expr {round(($y + 3.78) * $dbu)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_sticky_low$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads 0 7] {
        $iterm connect $net
    }
    set loads [lrange $loads 8 end]
    $tie setDoNotTouch 1
    incr index
}
foreach inst $sticky_cells {
    # the flop stays free, as in the grid
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
        $inst setDoNotTouch 1
    }
}
puts [format "spares: sticky flag group at (%.1f, %.1f) um" $x $y]

global_connect
puts "spares: $spare_groups groups of [dict size $kinds] cells, and $lane_groups lane detect groups"
