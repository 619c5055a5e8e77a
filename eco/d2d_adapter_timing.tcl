source flow/d2d_adapter/settings.tcl

# The Liberty may come from another platform than the rules, so that the frozen top, whose cells the update
# withdraws, can be timed on the installed Liberty with the updated rules.
set platform_dir $::env(ECO_LIB_PLATFORM)
read_db $::env(ECO_IN)
source $flow_dir/libraries.tcl
set platform_dir $::env(ECO_PLATFORM)
set ::clock_tree_built 1

set ::env(D2D_PARASITICS) extracted
source $flow_dir/constraints.tcl
source eco/report.tcl
eco_report $::env(ECO_LABEL) $::env(ECO_OUT)
