set block [ord::get_db_block]

# taps and row ends
# the tap cell also closes every row end, which covers the channel rows between the partitions
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# channel rows
# Rows under 14 um beside a macro can be left without taps. Each row piece is walked here and a tap is added
# wherever a stretch of it lies further than the tap distance from the nearest tap.
set tap_master [[ord::get_db] findMaster $tap_cell]
set reach [ord::microns_to_dbu $tap_distance]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs [expr {[dict exists $taps_by_row $y] ? [lsort -integer [dict get $taps_by_row $y]] : {}}]
    set xs [lmap x $xs {expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]}}]
    set last [expr {[$box xMin] - $reach}]
    foreach x [concat $xs [expr {[$box xMax] + $reach}]] {
        while {$x - $last > 2 * $reach} {
            set last [expr {min($last + 2 * $reach, [$box xMax] - [$tap_master getWidth])}]
            set site [$row getSite]
            set last [expr {[$box xMin] + ($last - [$box xMin]) / [$site getWidth] * [$site getWidth]}]
            set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $last $y
            $tap setPlacementStatus FIRM
            incr added
        }
        set last $x
    }
}
puts "added $added taps to row pieces that tapcell left short"
