source [file join [file dirname [info script]] settings.tcl]
read_db $results/groute.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
set ::env(D2D_PARASITICS) global_routing
source $flow_dir/constraints.tcl

# detailed route on the global routes of the last repair
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing there by design
check_antennas -report_file $results/route_antenna.rpt

write_db $results/detailed.odb
