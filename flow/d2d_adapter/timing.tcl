source [file join [file dirname [info script]] settings.tcl]
read_db $results/placed.odb
source $flow_dir/libraries.tcl
read_sdc $::env(D2D_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# reports
set mode [file rootname [file tail $::env(D2D_SDC)]]
check_setup -verbose > $results/${mode}_check_setup.rpt
report_checks -path_delay max -group_path_count 5 > $results/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/${mode}_hold.rpt
set summary [open $results/${mode}_timing.txt w]
puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $summary
