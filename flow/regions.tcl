# Region and channel bounds in microns, from the core outline and the macro sizes. The floorplan,
# pin and spare cell scripts share them, so that pins and spares follow the channels.
global region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region(left) [expr {[$core xMin] / double($dbu)}]
set region(bottom) [expr {[$core yMin] / double($dbu)}]
set region(right) [expr {[$core xMax] / double($dbu)}]
set region(top) [expr {[$core yMax] / double($dbu)}]
set region(halo) $::env(MACRO_HALO)
set site [[lindex [$block getRows] 0] getSite]
set region(site_width) [expr {[$site getWidth] / double($dbu)}]
set region(row_height) [expr {[$site getHeight] / double($dbu)}]

foreach {kind master} {
    line RM_IHPSG13_1P_512x64_c2_bm_bist
    histogram RM_IHPSG13_2P_512x32_c2_bm_bist
    table RM_IHPSG13_1P_256x16_c2_bm_bist
} {
    set cell [[ord::get_db] findMaster $master]
    set region(${kind}_master) $master
    set region(${kind}_width) [expr {[$cell getWidth] / double($dbu)}]
    set region(${kind}_height) [expr {[$cell getHeight] / double($dbu)}]
}

set core_height [expr {$region(top) - $region(bottom)}]

# West: two line buffers a row if that leaves the centre region wide enough, else one a row.
set region(east_edge) [expr {$region(right) - $region(histogram_width) - $region(halo) - $region(table_width)}]
set region(west_edge) [expr {$region(left) + 2 * $region(line_width) + $region(halo)}]
set region(west_columns) 2
if {$region(east_edge) - $region(west_edge) - 2 * $region(halo) < 250.0} {
    set region(west_edge) [expr {$region(left) + $region(line_width)}]
    set region(west_columns) 1
}
set region(centre_width) [expr {$region(east_edge) - $region(west_edge) - 2 * $region(halo)}]
if {$region(centre_width) < 250.0} {
    error "centre region is only $region(centre_width) um wide"
}

if {$region(west_columns) == 2} {
    # Rows from the top: A delay (R0), channel A, B lines 0-1 (R0), channel V, B lines 2-3 (MX).
    # Channel V carries the B write path, the vertical filter, the coefficient banks and the
    # horizontal resampler, so it takes the larger share of the free height.
    set free [expr {$core_height - 3 * $region(line_height)}]
    set channel_a [expr {$free * $::env(CHANNEL_A_SHARE)}]
    set line_row(u_a_delay0) [list 0 [expr {$region(top) - $region(line_height)}] R0]
    set line_row(u_a_delay1) [list 1 [lindex $line_row(u_a_delay0) 1] R0]
    set line_row(u_b_line0) [list 0 [expr {[lindex $line_row(u_a_delay0) 1] - $channel_a - $region(line_height)}] R0]
    set line_row(u_b_line1) [list 1 [lindex $line_row(u_b_line0) 1] R0]
    set line_row(u_b_line2) [list 0 $region(bottom) MX]
    set line_row(u_b_line3) [list 1 $region(bottom) MX]
    set region(channel_a) [list [expr {[lindex $line_row(u_b_line0) 1] + $region(line_height)}] [lindex $line_row(u_a_delay0) 1]]
    set region(channels_b) [list [list [expr {$region(bottom) + $region(line_height)}] [lindex $line_row(u_b_line0) 1]]]
} else {
    # Rows from the top, in pairs that face one channel: A delay 0 (R0) and 1 (MX) over
    # channel A, B lines 0 (R0) and 1 (MX) over channel V01, B lines 2 (R0) and 3 (MX) over
    # channel V23. The pairs stand back to back one halo apart.
    set channel [expr {($core_height - 6 * $region(line_height) - 2 * $region(halo)) / 3.0}]
    set y [expr {$region(top) - $region(line_height)}]
    set channels {}
    foreach {upper lower} {u_a_delay0 u_a_delay1 u_b_line0 u_b_line1 u_b_line2 u_b_line3} {
        set line_row($upper) [list 0 $y R0]
        set bottom [expr {$y - $channel}]
        lappend channels [list $bottom $y]
        set y [expr {$bottom - $region(line_height)}]
        set line_row($lower) [list 0 $y MX]
        set y [expr {$y - $region(halo) - $region(line_height)}]
    }
    set region(channel_a) [lindex $channels 0]
    set region(channels_b) [lrange $channels 1 2]
}
foreach name [array names line_row] {
    set region(line,$name) $line_row($name)
}
set region(channel_a_height) [expr {[lindex $region(channel_a) 1] - [lindex $region(channel_a) 0]}]

# East rows from the top: lane 0 (R0), channel 01, lane 1 (MX), one halo back to back,
# lane 2 (R0), channel 23, lane 3 (MX).
set channel [expr {($core_height - 4 * $region(histogram_height) - $region(halo)) / 2.0}]
set region(lane_row,0) [expr {$region(top) - $region(histogram_height)}]
set region(lane_row,1) [expr {$region(lane_row,0) - $channel - $region(histogram_height)}]
set region(lane_row,2) [expr {$region(lane_row,1) - $region(halo) - $region(histogram_height)}]
set region(lane_row,3) $region(bottom)
set region(channel_01) [list [expr {$region(lane_row,1) + $region(histogram_height)}] $region(lane_row,0)]
set region(channel_23) [list [expr {$region(lane_row,3) + $region(histogram_height)}] $region(lane_row,2)]
