source [file join [file dirname [info script]] session.tcl]
# the router pads only the ends under the margin, from the tools' hooks
source $::env(PNR_HOLD_HOOKS)

set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# repairs at the slow and fast corners, with the port budgets measured from the tree
# hold keeps 15 ps in hand for extraction and for the top's flat timing, which reads
# 4 to 6 ps less inside a block
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15 {*}[hold_repair_options]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

source [file join [file dirname [info script]] save.tcl]
