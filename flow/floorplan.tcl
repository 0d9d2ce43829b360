source [file join [file dirname [info script]] regions.tcl]

# Finds one macro by master and by a pattern on its instance path, so that wrapper names can
# change: u_b_line2 matches u_b_line_store.u_b_line2.u_macro.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master like $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc unit_macro {master unit} {
    find_macro $master "(^|\\.)${unit}(\\.|\$)"
}

# A lane's macro carries the lane number in its own name (u_histogram2) or in the generate
# block around it (g_lane[2].u_lane.u_histogram).
proc lane_macro {master unit lane} {
    find_macro $master "(^|\\.)${unit}${lane}(\\.|\$)|\\\[${lane}\\\]\\.(.*\\.)?${unit}(\\.|\$)"
}

# Places a macro with its lower left corner at x y, on the site grid, and keeps
# placement out of a halo around it.
proc place_on_grid {inst x y orientation} {
    global region
    set x [expr {$region(left) + floor(($x - $region(left)) / $region(site_width) + 1e-6) * $region(site_width)}]
    set y [expr {$region(bottom) + floor(($y - $region(bottom)) / $region(row_height) + 1e-6) * $region(row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set halo $region(halo)
    set left [expr {max($region(left), [$box xMin] / double($dbu) - $halo)}]
    set bottom [expr {max($region(bottom), [$box yMin] / double($dbu) - $halo)}]
    set right [expr {min($region(right), [$box xMax] / double($dbu) + $halo)}]
    set top [expr {min($region(top), [$box yMax] / double($dbu) + $halo)}]
    create_blockage -region [list $left $bottom $right $top]
}

# west: line buffers, pins facing their channels
foreach name {u_a_delay0 u_a_delay1 u_b_line0 u_b_line1 u_b_line2 u_b_line3} {
    lassign $region(line,$name) column y orientation
    set x [expr {$region(left) + $column * ($region(line_width) + $region(halo))}]
    place_on_grid [unit_macro $region(line_master) $name] $x $y $orientation
}

# east: a histogram at the core edge beside its decision table, lanes 0 and 1 facing
# channel 01, lanes 2 and 3 facing channel 23
set histogram_x [expr {$region(right) - $region(histogram_width)}]
set table_x $region(east_edge)
foreach lane {0 1 2 3} orientation {R0 MX R0 MX} {
    set y $region(lane_row,$lane)
    place_on_grid [lane_macro $region(histogram_master) u_histogram $lane] $histogram_x $y $orientation
    if {$orientation eq "MX"} {
        set y [expr {$y + $region(histogram_height) - $region(table_height)}]
    }
    place_on_grid [lane_macro $region(table_master) u_decision $lane] $table_x $y $orientation
}

puts [format "floorplan: line buffers a row %d, west edge %.1f, centre %.1f um wide, east edge %.1f, channel A %.1f um" \
    $region(west_columns) $region(west_edge) $region(centre_width) $region(east_edge) $region(channel_a_height)]
