source [file join [file dirname [info script]] session.tcl]
# the router pads only the ends under the margin, from the tools' hooks
source $::env(PNR_HOLD_HOOKS)

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# the route stops on overflow, since -allow_congestion is not given
global_route -congestion_iterations 100 -congestion_report_file $stage_out.congestion.rpt -verbose

# repairs on the global routes, at the slow and fast corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15 {*}[hold_repair_options]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_out.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

source [file join [file dirname [info script]] save.tcl]
