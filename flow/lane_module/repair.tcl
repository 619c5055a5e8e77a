source [file join [file dirname [info script]] session.tcl]

set_routing_layers -signal M2-M5 -clock M2-M5

# electrical repair, with scan_en buffered although it is held by case analysis
# the scan inputs' tie cell is copied for every load until the chains are stitched
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair on placement wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

source [file join [file dirname [info script]] save.tcl]
write_verilog $stage_out.v
