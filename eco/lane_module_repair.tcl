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
# hold is repaired to 14 ps on the global routes, since extraction read up to 3.3 ps less than these on
# scan links that repair left unbuffered, and sign-off asks for 10 ps at FF
if {"design" in $repairs} {
    repair_design
}
if {"setup" in $repairs} {
    repair_timing -setup
}

repair_timing -hold -hold_margin 14
eco_legalise
eco_reroute $stage_out

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

source flow/lane_module/save.tcl
