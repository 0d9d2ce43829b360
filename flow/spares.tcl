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
global_connect
puts "spares: $spare_groups groups of [dict size $kinds] cells"
