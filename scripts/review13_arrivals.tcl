# REVIEW_LEVEL (top, partition), REVIEW_PARTITION, REVIEW_KIT, REVIEW_CORNER, REVIEW_OUT, and for the top REVIEW_LAYOUT, REVIEW_SPEF

set level $::env(REVIEW_LEVEL)
set corner $::env(REVIEW_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(REVIEW_KIT)

# libraries and layout
set partition $::env(REVIEW_PARTITION)
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
    set copy $partition/signoff/liberty$lib
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
if {$level eq "top"} {
    read_liberty $partition/views/lane_module_[dict get {SS slow TT typical FF fast} $corner].lib
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    read_lef $partition/views/lane_module.lef
    read_def $::env(REVIEW_LAYOUT)/final.def
    set spef $::env(REVIEW_SPEF)
    set sdc $root/constraints/d2d_adapter/func.sdc
} else {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
    read_db $partition/signoff/layout/final.odb
    set spef $partition/signoff/parasitics/$corner.spef
    set sdc $root/constraints/lane_module/func.sdc
}
read_spef $spef
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

# arrivals, midway between early and late, of the registers that sign-off's mean counts
set out [open $::env(REVIEW_OUT) w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {pin corners} [dict get $latencies core_clk] {
    set clock_net [get_full_name [get_nets -of_objects $pin]]
    puts $out [join [list [get_full_name $pin] [format %.2f [expr {[lindex $corners 1] * 1e12}]] $clock_net] \t]
}
close $out
puts "reference [at_mean_arrival core_clk]"
puts "mean [mean_clock_arrival core_clk]"
