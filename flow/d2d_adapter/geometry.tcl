# partition outline and the places that follow from it
set dbu [[ord::get_db_block] getDefUnits]
set master [[ord::get_db] findMaster $partition_master]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set step_x [expr {round($grid_x * $dbu)}]
set step_y [expr {round($grid_y * $dbu)}]
if {[$master getWidth] % $step_x || [$master getHeight] % $step_y} {
    error "$partition_master outline $width x $height is off the $grid_x x $grid_y um grid"
}
set channel [expr {$channel_steps * $grid_x}]
set partition_x0 [expr {$west_steps * $grid_x}]
set partition_y0 [expr {$south_steps * $grid_y}]
set partition_pitch [expr {$width + $channel}]
