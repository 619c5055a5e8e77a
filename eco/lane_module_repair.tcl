source flow/lane_module/session.tcl
source eco/reroute.tcl
set repairs $::env(ECO_REPAIRS)

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
eco_snapshot

# repairs at the slow and fast corners with the frozen flow's margins
# hold is repaired to 13 ps on the global routes, since extraction has read up to 3 ps less than these and
# sign-off asks for 10 ps at FF
if {"design" in $repairs} {
    repair_design
}
if {"setup" in $repairs} {
    repair_timing -setup
}

# area recovery
# Cells are sized down on paths with setup slack beyond 30 ps at SS, which leaves about 3% of the period for
# extraction and for the top's flat timing. Hold is repaired after it.
if {"recover" in $repairs} {
    repair_timing -recover_power 100 -setup_margin 30
    report_design_area
}

repair_timing -hold -hold_margin 13
eco_legalise
eco_reroute $stage_out

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

source flow/lane_module/save.tcl
