source eco/d2d_adapter_session.tcl
source eco/reroute.tcl
source $::env(PNR_HOLD_HOOKS)
set repairs $::env(D2D_REPAIRS)

# Repairs marked extracted time the routed start on its extraction and mend only the ends under the routed
# margin, as the frozen flow does after its detailed route.
source $flow_dir/wires.tcl
global_route -start_incremental
set extracted [expr {"extracted" in $repairs}]
set ::env(D2D_PARASITICS) [expr {$extracted ? "extracted" : "global_routing"}]
source $flow_dir/constraints.tcl
source $flow_dir/trace.tcl
set_dont_use $dont_use
report_worst_slack -max
report_worst_slack -min
eco_snapshot

# repairs with the frozen flow's margins, as its global route stage makes them
if {"setup" in $repairs} {
    repair_timing -setup
}
if {$extracted} {
    repair_timing -hold -hold_margin $routed_hold_margin {*}[routed_hold_options]
} else {
    # The partition's ECO views ask up to 5 ps more hold at its inputs than the frozen ones, since its own
    # repair now pads to 11 to 12 ps where the frozen partition kept 15, so the top keeps 5 ps more in hand.
    repair_timing -hold -hold_margin [expr {$hold_margin + 5}]
}

# slew on the global routes, as the frozen flow sizes drivers there: every driver whose net is over a limit
# a fifth under the library's goes to the next drive of the same cell, while one exists
if {"setup" in $repairs} {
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
adopt_new_cells
eco_legalise
eco_reroute $::env(ECO_OUT) -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
