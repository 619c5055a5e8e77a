source [file join [file dirname [info script]] settings.tcl]
read_db $results/floorplan.odb
source $flow_dir/libraries.tcl
read_sdc $::env(D2D_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# global placement
global_placement -timing_driven -density $place_density

# repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/place_hold.rpt

write_db $results/placed.odb
write_def $results/placed.def
