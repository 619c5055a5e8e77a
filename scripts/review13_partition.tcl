# REVIEW_LAYOUT (the partition build), REVIEW_KIT, REVIEW_CORNER (SS, TT, FF), REVIEW_MODE (func, shift)

set layout $::env(REVIEW_LAYOUT)
set corner $::env(REVIEW_CORNER)
set mode $::env(REVIEW_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]

# libraries
foreach lib [lsort [glob $::env(REVIEW_KIT)/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
    set copy $layout/signoff/liberty$lib
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_db $layout/signoff/layout/final.odb

# parasitics
# read before the SDC, whose port delays take the mean arrival, and again after it, as sign-off does
set spef $layout/signoff/parasitics/$corner.spef
if {![file exists $spef]} {
    error "no sign-off parasitics $spef"
}
read_spef $spef
set ::clock_tree_built 1
source $root/constraints/lane_module/$mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# the bank: registers clocked from the bank's own tree
set bank {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [string match *clock_bank* [get_full_name $net]]} {
        lappend bank [get_cells -of_objects $pin]
    }
}
set bank_names [lmap cell $bank { get_full_name $cell }]
puts "bank registers: [llength $bank]"
if {[llength $bank] == 0} { error "no register on the bank's tree" }

# worst slack, mean slack and counts under 10 and 25 ps over the ends of a set of paths
proc ends {label side args} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint {*}$args]
    set slacks [lsort -real [lmap path $paths { expr {[$path slack] * 1e12} }]]
    if {![llength $slacks]} {
        puts [format "%-44s %s no paths" $label $side]
        return
    }
    set under10 [llength [lmap slack $slacks { if {$slack >= 10} continue; set slack }]]
    set under25 [llength [lmap slack $slacks { if {$slack >= 25} continue; set slack }]]
    set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
    puts [format "%-44s %s ends %5d  worst %7.1f  mean %7.1f  under 10 %4d  under 25 %4d" \
        $label $side [llength $slacks] [lindex $slacks 0] $mean $under10 $under25]
}

proc worst {label side args} {
    puts "== $label"
    report_checks -path_delay $side -format full_clock_expanded -digits 4 -fields {slew cap} {*}$args
}

set stream_ports [get_ports {st_tx_data[*] ctl_frame[*]}]
set bank_clocks [get_pins -of_objects $bank -filter "name == CLK"]
set others [lmap cell [all_registers -edge_triggered] {
    if {[get_full_name $cell] in $bank_names} continue
    set cell
}]
set next_stage [get_cells tx_lanes_t2*]
set side [expr {$corner eq "SS" ? "max" : "min"}]

puts "mode $mode corner $corner mean core_clk [ps [expr {[mean_clock_arrival core_clk] * 1e-12}]] ps"
puts "reference [at_mean_arrival core_clk]"

# case 1: ports into the bank
ends "ports into the bank" $side -from $stream_ports -to $bank
worst "ports into the bank" $side -from $stream_ports -to $bank

# case 2: bank to the next stage and to every other end
ends "bank to tx_lanes_t2" $side -from $bank -to $next_stage
worst "bank to tx_lanes_t2" $side -from $bank -to $next_stage
set data_pins [get_pins -of_objects $others -filter "name == D"]
set scan_pins [get_pins -of_objects $others -filter "name == SI"]
ends "bank to other registers' D" $side -from $bank -to $data_pins
worst "bank to other registers' D" $side -from $bank -to $data_pins
ends "bank to the bank" $side -from $bank -to $bank
worst "bank to the bank" $side -from $bank -to $bank

# case 4: scan links leaving the bank
if {$mode eq "shift"} {
    ends "bank to other registers' SI" $side -from $bank -to $scan_pins
    worst "bank to other registers' SI" $side -from $bank -to $scan_pins
    ends "bank to scan_out" $side -from $bank -to [get_ports scan_out*]
    ends "scan_in into the bank" $side -from [get_ports scan_in*] -to $bank
    ends "other registers into the bank's SI" $side -from $others -to [get_pins -of_objects $bank -filter "name == SI"]
    ends "all SI ends" $side -to [get_pins -hierarchical */SI]
}

# case 6: receive path on fwd_clk and the read crossing
set entries [get_cells {u_phase_fifo.g_entry*}]
ends "phy_rx into the entries" $side -from [get_ports {phy_rx_*}] -to $entries
worst "phy_rx into the entries" $side -from [get_ports {phy_rx_*}] -to $entries
ends "entries to core_clk" $side -from $entries -to [get_clocks core_clk]
worst "entries to core_clk" $side -from $entries -to [get_clocks core_clk]
ends "fwd_clk to core_clk" $side -from [get_clocks fwd_clk] -to [get_clocks core_clk]
ends "every end" $side
