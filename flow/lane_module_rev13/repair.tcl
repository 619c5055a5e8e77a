source [file join [file dirname [info script]] session.tcl]

set_routing_layers -signal M2-M5 -clock M2-M5

# port buffers
# buffer_ports leaves out scan_en, which case analysis holds, so it gets its own.
# The buffers are kept from later repairs, which would take some out again.
# Inputs take the regular-Vt BUFx4, the slowest port buffer per area at FF, since their minimum delays of 0
# ask for hold padding behind them anyway.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    foreach iterm [[$term getNet] getITerms] {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# electrical repair, with scan_en buffered although it is held by case analysis
estimate_parasitics -placement
repair_design {*}[design_repair_options]
detailed_placement

# setup repair on placement wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

source [file join [file dirname [info script]] save.tcl]
write_verilog $stage_out.v
