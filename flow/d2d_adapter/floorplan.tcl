read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(D2D_PARTITION_LEF)
source $flow_dir/libraries.tcl
read_verilog $::env(D2D_NETLIST)
link_design d2d_adapter
read_sdc $::env(D2D_SDC)

set block [ord::get_db_block]
source $flow_dir/geometry.tcl

# die
set die_width [expr {2 * $partition_x0 + $partition_count * $width + ($partition_count - 1) * $channel}]
set die_height [expr {$partition_y0 + $height + $north_band}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, partition pitch [format %.3f $partition_pitch] um"

# partitions
# each copy is found by its master and placed by the number in its name, west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != $partition_count} {
    error "found [llength $partitions] instances of $partition_master, expected $partition_count"
}
foreach inst $partitions {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "partition [$inst getName] has no number"
    }
    set x [expr {$partition_x0 + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# rows
# rows stop one site short of the partitions at the sides, so the channels keep 10.26 um of rows, and one row
# short above and below, where the partition's own rails lie on its edge
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y
