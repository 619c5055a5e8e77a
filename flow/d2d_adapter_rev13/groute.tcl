source [file join [file dirname [info script]] settings.tcl]
read_db $results/$::env(D2D_STAGE_IN).odb
source $flow_dir/libraries.tcl
# the router pads only the ends under the margin, from the tools' hooks
source $::env(PNR_HOLD_HOOKS)
set ::clock_tree_built 1
set first [expr {$::env(D2D_STAGE_IN) eq "resized"}]

# global route
# the route stops on overflow, since -allow_congestion is not given
source $flow_dir/wires.tcl
if {$first} {
    global_route -congestion_iterations 100 -congestion_report_file $results/groute_congestion.rpt -verbose
}
set ::env(D2D_PARASITICS) global_routing
source $flow_dir/constraints.tcl
set_dont_use $dont_use
report_worst_slack -max
report_worst_slack -min

# repairs on the global routes, one corner a session
# repair_design is not run here. On global routes it takes every net over a partition to need sharper edges
# against coupling, which no limit of sign-off asks for, and its 27,766 buffers, which can stand only in the
# channels, took the worst slack from -227 to -1122 ps.
global_route -start_incremental
if {"setup" in $::env(D2D_REPAIRS)} {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

# slew on the global routes
# Without design rule repair here, the first layout routed with this flow broke the 320 ps slew limit on 39 pins,
# all of them on long nets from flops of the configuration master. Every driver whose net is over a limit a fifth
# under the library's is sized up instead, to the next drive of the same cell, while one exists. Clock cells are
# left to the trees.
if {"setup" in $::env(D2D_REPAIRS)} {
    set_max_transition $routed_slew_limit [current_design]
    for {set pass 1} {$pass <= 3} {incr pass} {
        with_output_to_variable violators {report_check_types -max_slew -violators}
        set drivers {}
        foreach line [split $violators \n] {
            if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] || ![llength [get_pins -quiet $name]]} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
        set sized 0
        foreach name [dict keys $drivers] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {[$inst isDoNotTouch] || [regexp {^(clkbuf_|clock_)} $name]} {
                continue
            }
            set cell [get_lib_cells -of_objects [get_cells $name]]
            if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_\w+)$} [get_name $cell] -> stem drive rest]} {
                continue
            }
            foreach bigger {2 3 4 5 6 8 10 12 16} {
                set stronger [get_lib_cells -quiet */$stem$bigger$rest]
                if {$bigger > $drive && [llength $stronger]} {
                    replace_cell [get_cells $name] [lindex $stronger 0]
                    incr sized
                    break
                }
            }
        }
        puts "slew: pass $pass, [dict size $drivers] drivers over $routed_slew_limit ps, $sized sized up"
        if {$sized == 0} {
            break
        }
        estimate_parasitics -global_routing
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion.rpt
check_placement -verbose

parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $results/$::env(D2D_STAGE_OUT).odb
write_def $results/$::env(D2D_STAGE_OUT).def
