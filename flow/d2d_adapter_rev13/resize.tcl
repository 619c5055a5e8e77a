source [file join [file dirname [info script]] settings.tcl]
read_db $results/$::env(D2D_STAGE_IN).odb
source $flow_dir/libraries.tcl
# the router pads only the ends under the margin, from the tools' hooks
source $::env(PNR_HOLD_HOOKS)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/trace.tcl
set_dont_use $dont_use

# repairs, one corner a session as sign-off times them, with the port budgets measured from the tree
# Setup is repaired in functional mode only, with the case on scan_en lifted for its tree as in the placement.
# Hold keeps a margin for routing and for the flat timing across the hierarchy, which read hold 4 to 6 ps worse
# than the views elsewhere. Shift mode repairs hold alone, on the scan paths that functional mode leaves untimed.
if {"setup" in $::env(D2D_REPAIRS)} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    # setup is repaired here only where it misses, and the global routes' repair keeps the margin for wires,
    # since a repair with the tree met by 15.9 ps still put in 9,567 buffers
    if {[worst_slack -max] < 0} {
        repair_timing -setup
    }
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results/$::env(D2D_STAGE_OUT).odb
write_def $results/$::env(D2D_STAGE_OUT).def
