# REVIEW_LAYOUT (the top build), REVIEW_PARTITION, REVIEW_KIT, REVIEW_SPEF, REVIEW_CORNER (SS, FF), REVIEW_MODE (func, shift)

set layout $::env(REVIEW_LAYOUT)
set partition $::env(REVIEW_PARTITION)
set corner $::env(REVIEW_CORNER)
set mode $::env(REVIEW_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]

# libraries
foreach lib [lsort [glob $::env(REVIEW_KIT)/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
    set copy $partition/signoff/liberty$lib
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_liberty $partition/views/lane_module_[dict get {SS slow TT typical FF fast} $corner].lib
# the layout as DEF, since the placer's database is its own
set kit $::env(REVIEW_KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $partition/views/lane_module.lef
read_def $layout/final.def

# parasitics
set spef $::env(REVIEW_SPEF)
read_spef $spef
set ::clock_tree_built 1
source $root/constraints/d2d_adapter/$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
report_parasitic_annotation

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc ends {label side args} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint {*}$args]
    set slacks [lsort -real [lmap path $paths { expr {[$path slack] * 1e12} }]]
    if {![llength $slacks]} {
        puts [format "%-44s %s no paths" $label $side]
        return
    }
    set counts {}
    foreach bound {10 12 25 38.5 40.5 50} {
        lappend counts "under $bound [llength [lmap slack $slacks { if {$slack >= $bound} continue; set slack }]]"
    }
    set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
    puts [format "%-44s %s ends %5d  worst %7.1f  mean %7.1f  %s" \
        $label $side [llength $slacks] [lindex $slacks 0] $mean [join $counts "  "]]
}

proc worst {label side args} {
    puts "== $label"
    report_checks -path_delay $side -format full_clock_expanded -digits 4 -fields {slew cap} {*}$args
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
puts "mode $mode corner $corner mean core_clk [ps [expr {[mean_clock_arrival core_clk] * 1e-12}]] ps"

set t0 [get_cells {u_stream*.tx_*_out*}]
set stream_ports [get_ports {st_tx_valid* st_tx_data* st_frame_start}]
set partition_stream [get_pins {u_lane*/st_tx_data* u_lane*/st_tx_valid u_lane*/ctl_frame*}]
set registers [all_registers -edge_triggered]

# cases 1 to 3: stream inputs into T0, and T0 onwards
ends "stream inputs into T0" $side -from $stream_ports -to $t0
worst "stream inputs into T0" $side -from $stream_ports -to $t0
ends "into T0, any start" $side -to $t0
worst "into T0, any start" $side -to $t0
ends "T0 to the partitions" $side -from $t0 -to $partition_stream
worst "T0 to the partitions" $side -from $t0 -to $partition_stream
ends "T0 to top registers" $side -from $t0 -to $registers

# case 4: scan links leaving T0
if {$mode eq "shift"} {
    set others [lmap cell $registers { if {[string match u_stream*.tx_*_out* [get_full_name $cell]]} continue; set cell }]
    ends "T0 to other registers' SI" $side -from $t0 -to [get_pins -of_objects $others -filter "name == SI"]
    worst "T0 to other registers' SI" $side -from $t0 -to [get_pins -of_objects $others -filter "name == SI"]
    ends "T0 to T0's SI" $side -from $t0 -to [get_pins -of_objects $t0 -filter "name == SI"]
    ends "T0 to scan_out" $side -from $t0 -to [get_ports scan_out*]
    ends "all SI ends" $side -to [get_pins -hierarchical */SI]
}

# case 5: the mesh link, each direction
foreach direction {east west} in {mesh_e_in* mesh_w_in*} out {mesh_e_out* mesh_w_out*} {
    set first [get_cells u_mesh.${direction}_stage1*]
    set second [get_cells u_mesh.${direction}_stage2*]
    ends "$direction: inputs into stage 1" $side -from [get_ports $in] -to $first
    ends "$direction: stage 1 to stage 2" $side -from $first -to $second
    ends "$direction: stage 2 to outputs" $side -from $second -to [get_ports $out]
    ends "$direction: into stage 1, any start" $side -to $first
    ends "$direction: into stage 2, any start" $side -to $second
    ends "$direction: to outputs, any start" $side -to [get_ports $out]
}
ends "every end" $side
