set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# sign-off's parasitics at this corner
# They are read before the constraints, because the port budgets are measured
# from the clock arrivals behind the tree as the constraints are read.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# The timing view leaves the clock ports undriven, because the view adds the
# clock port's driver to every arc. The constraints drive every input, so the
# clock ports are taken out of their set_driving_cell lines here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set data {}
    foreach port [all_inputs -no_clocks] {
        dict set data [get_full_name $port] 1
    }
    set kept {}
    foreach port [lindex $args end] {
        if {[dict exists $data [get_full_name $port]]} {
            lappend kept $port
        }
    }
    puts "views: driving cell on [llength $kept] of [llength [lindex $args end]] inputs, none on the clock ports"
    if {[llength $kept]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
