source [file join [file dirname [info script]] session.tcl]

set_routing_layers -signal M2-M5 -clock M4-M5

detailed_route -output_drc $stage_out.drc.rpt -verbose 1

# ASAP7's LEF has no antenna rules, so this finds nothing there by design
check_antennas -report_file $stage_out.antenna.rpt

source [file join [file dirname [info script]] save.tcl]
