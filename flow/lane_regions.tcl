# Each pair of lanes keeps its logic in the channel between its two rows of macros: lanes 0 and 1 in
# channel 01, lanes 2 and 3 in channel 23. Left free, the placer drew the logic of all four lanes
# into channel 01 (R14), up to 900 um from the histograms of lanes 2 and 3, and their update loops
# then ran the read data there and back through long repair buffers. The placer keeps other cells out
# of a region, so each region is a band across the middle of its channel, sized for its cells at
# half density; a region over the whole channel left the rest of the design 7,255 sites short after
# the clock tree (R15).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict lappend lane_macros $lane $inst
    }
}
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict lappend members $lane $inst
    }
}
foreach {upper lower} {0 1 2 3} {
    if {![dict exists $lane_macros $upper] || ![dict exists $lane_macros $lower]} {
        error "lane regions: no macros for lanes $upper and $lower"
    }
    # the upper row faces south (R0), the lower one north (MX)
    set top 1e12
    set left 1e12
    foreach inst [dict get $lane_macros $upper] {
        set top [expr {min($top, [[$inst getBBox] yMin])}]
        set left [expr {min($left, [[$inst getBBox] xMin])}]
    }
    set bottom -1e12
    foreach inst [dict get $lane_macros $lower] {
        set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
        set left [expr {min($left, [[$inst getBBox] xMin])}]
    }
    if {$bottom >= $top} {
        error "lane regions: lanes $upper and $lower face no channel"
    }
    set left [expr {$left - round($::env(MACRO_HALO) * $dbu)}]
    set area 0.0
    foreach lane [list $upper $lower] {
        foreach inst [dict get $members $lane] {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set height [expr {max(60.0 * $dbu, $area / 0.5 / ([$core xMax] - $left))}]
    set middle [expr {($top + $bottom) / 2.0}]
    set row [expr {3.78 * $dbu}]
    set bottom [expr {round(floor(($middle - $height / 2.0) / $row) * $row)}]
    set top [expr {round(ceil(($middle + $height / 2.0) / $row) * $row)}]
    set name lanes$upper$lower
    set lane_region [odb::dbRegion_create $block $name]
    $lane_region setRegionType INCLUSIVE
    odb::dbBox_create $lane_region $left $bottom [$core xMax] $top
    set group [odb::dbGroup_create $lane_region $name]
    set count 0
    foreach lane [list $upper $lower] {
        foreach inst [dict get $members $lane] {
            $group addInst $inst
            incr count
        }
    }
    puts [format "lane regions: %s, %d cells, x %.1f to %.1f, y %.1f to %.1f um" $name $count \
        [expr {$left / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}
