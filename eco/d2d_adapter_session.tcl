source flow/d2d_adapter/settings.tcl
set platform_dir $::env(ECO_PLATFORM)
read_db $::env(ECO_IN)
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
