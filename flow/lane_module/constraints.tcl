# a query in the constraints that matches nothing stops the stage
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$query] eq ""} {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY [lindex $args end] matches nothing"
            }
            return $found
        }]
    }
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires are routed on M4 and M5, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
