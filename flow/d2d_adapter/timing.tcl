source [file join [file dirname [info script]] settings.tcl]
set stage $::env(D2D_STAGE)
read_db $results/$stage.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built [expr {$stage ne "placed"}]
source $flow_dir/constraints.tcl

# reports
set mode [file rootname [file tail $::env(D2D_SDC)]]
set name [expr {$stage eq "placed" ? $mode : "${stage}_${mode}_$corners"}]
check_setup -verbose > $results/${name}_check_setup.rpt
report_checks -path_delay max -group_path_count 5 > $results/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/${name}_hold.rpt
set summary [open $results/${name}_timing.txt w]
puts $summary [format "%s %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $stage $mode $corners \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $summary
