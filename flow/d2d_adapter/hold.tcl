source [file join [file dirname [info script]] settings.tcl]
read_db $results/$::env(D2D_STAGE_IN).odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
source eco/reroute.tcl
source $::env(PNR_HOLD_HOOKS)

# hold on the routed wires, one mode a run
# The repair on the global routes meets its margin there, but the router's extraction reads the short paths from
# the scan inputs into the partitions 2 ps faster, and sign-off's extraction 1.7 ps faster again. The ends under
# the routed margin, which is the flow's margin plus that much, are mended on the extracted wires, without
# padding the others, and only the nets that change are routed again.
source $flow_dir/wires.tcl
global_route -start_incremental
set ::env(D2D_PARASITICS) extracted
source $flow_dir/constraints.tcl
set_dont_use $dont_use
report_worst_slack -min
eco_snapshot
repair_timing -hold -hold_margin $routed_hold_margin {*}[routed_hold_options]
eco_legalise
eco_reroute $results/$::env(D2D_STAGE_OUT) -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

parasitics
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $results/$::env(D2D_STAGE_OUT).odb
write_def $results/$::env(D2D_STAGE_OUT).def
