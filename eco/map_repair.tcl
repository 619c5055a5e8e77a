source flow/lane_module/session.tcl
source eco/reroute.tcl
source $::env(PNR_HOLD_HOOKS)
set repairs $::env(ECO_REPAIRS)

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
eco_snapshot

# the new cells come from synthesis unsized, so design rules are repaired first
if {"design" in $repairs} {
    repair_design
}

# setup is repaired only where asked, since the edit leaves it met and every cell that repair resizes moves
if {"setup" in $repairs} {
    repair_timing -setup
}
repair_timing -hold -hold_margin 12 {*}[hold_repair_options]
eco_legalise
eco_reroute $stage_out

# hold again on the extracted routes, with the SRAMs' clock pins 4 ps stricter as in the kit update's ECO
eco_snapshot
global_route -start_incremental
extract_parasitics {*}[extraction_options] -ext_model_file $platform/rcx_patterns.rules
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set_clock_uncertainty -hold 12 [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
report_worst_slack -min
repair_timing -hold -hold_margin 11 {*}[hold_repair_options]
eco_legalise
eco_reroute ${stage_out}_extracted

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

source flow/lane_module/save.tcl
