source flow/lane_module/session.tcl
source eco/reroute.tcl
source $::env(PNR_HOLD_HOOKS)
set repairs $::env(ECO_REPAIRS)

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
eco_snapshot

# repairs at the slow and fast corners
# hold is repaired to 12 ps on the global routes, and then on the extracted routes below
# Buffers go only to ends that miss, because the 10 ps that sign-off asks for at FF comes on top of the
# constraints' 8 ps of hold uncertainty.
if {"design" in $repairs} {
    repair_design
}
if {"setup" in $repairs} {
    repair_timing -setup
}

repair_timing -hold -hold_margin 12 {*}[hold_repair_options]
eco_legalise
eco_reroute $stage_out

# hold again on the extracted routes
# The global routes misjudge the clock arrival at scan links by up to 4 ps, which left 9.3 to 9.8 ps of
# hold at FF on links that repair had not buffered. The ends that extraction finds under 11 ps are mended
# here, which keeps 1 ps for the sign-off's own extraction.
eco_snapshot
global_route -start_incremental
extract_parasitics {*}[extraction_options] -ext_model_file $platform/rcx_patterns.rules

# Sign-off's extraction read the hold of paths into the SRAMs 4.1 ps under this one, and of paths into
# registers 0.4 ps under it, so the SRAMs' clock pins take 4 ps more hold uncertainty for this repair.
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set_clock_uncertainty -hold 12 [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
report_worst_slack -min
repair_timing -hold -hold_margin 11 {*}[hold_repair_options]

# spread the broadcast drivers beside the left SRAM column
# The repair buffers of the transmit sequencer's broadcast nets stand in a column against the SRAM's right
# edge, where they set the partition's worst VSS drop. Those in the box below are padded and left free to
# move, so that their current is shared by more of the rail.
set knot {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    if {$x < 19.5 * $dbu || $x > 23.5 * $dbu || $y < 110.5 * $dbu || $y > 118.5 * $dbu} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 8} {
            lappend knot $inst
        }
    }
}
puts "broadcast drivers padded: [llength $knot]"
set_placement_padding -instances $knot -left 4 -right 4
eco_legalise [lmap inst $knot {$inst getName}]
eco_reroute ${stage_out}_extracted

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

source flow/lane_module/save.tcl
