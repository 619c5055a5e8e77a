source [file join [file dirname [info script]] settings.tcl]
read_db $results/$::env(D2D_STAGE_IN).odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
set first [expr {$::env(D2D_STAGE_IN) eq "resized"}]

# global route
# the route stops on overflow, since -allow_congestion is not given
source $flow_dir/wires.tcl
if {$first} {
    global_route -congestion_iterations 100 -congestion_report_file $results/groute_congestion.rpt -verbose
}
set ::env(D2D_PARASITICS) global_routing
source $flow_dir/constraints.tcl
set_dont_use $dont_use
report_worst_slack -max
report_worst_slack -min

# repairs on the global routes, one corner a session
# repair_design is not run here. On global routes it takes every net over a partition to need sharper edges
# against coupling, which no limit of sign-off asks for, and its 27,766 buffers, which can stand only in the
# channels, took the worst slack from -227 to -1122 ps.
global_route -start_incremental
if {"setup" in $::env(D2D_REPAIRS)} {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion.rpt
check_placement -verbose

parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $results/$::env(D2D_STAGE_OUT).odb
write_def $results/$::env(D2D_STAGE_OUT).def
