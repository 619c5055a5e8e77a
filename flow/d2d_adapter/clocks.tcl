source [file join [file dirname [info script]] settings.tcl]
set stage $::env(D2D_STAGE)
read_db $results/$stage.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1

# clocks before routing are timed on global routes of a copy, as the balance in the tree step was, and the
# routed and filled layouts on their extraction
if {$stage in {cts resized}} {
    source $flow_dir/wires.tcl
    global_route -congestion_iterations 100 -allow_congestion
    set ::env(D2D_PARASITICS) global_routing
} elseif {$stage in {routed final}} {
    set ::env(D2D_PARASITICS) extracted
}
source $flow_dir/constraints.tcl
source $flow_dir/latency.tcl

# targets of the clock plan at SS, in ps
set pin_spread_target 10
set forwarded_target 10

set report [open $results/${stage}_clocks.txt w]
set verdicts {}

# core_clk: the top's registers against each partition pin plus the partition's own insertion delay
set top_times {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    lappend top_times [latency $pin]
}
set top_mean [mean $top_times]
puts $report [format "core_clk top registers %d, latency min %.1f mean %.1f max %.1f ps" [llength $top_times] \
    [tcl::mathfunc::min {*}$top_times] $top_mean [tcl::mathfunc::max {*}$top_times]]
set pin_times {}
set worst_offset 0.0
for {set m 0} {$m < $partition_count} {incr m} {
    set pin [get_pins u_lane$m/core_clk]
    set arrival [latency $pin]
    set slew [get_property $pin slew_max_rise]
    set inside [view_insertion core_clk $slew]
    set offset [expr {$top_mean - ($arrival + $inside)}]
    set worst_offset [expr {max($worst_offset, abs($offset))}]
    lappend pin_times $arrival
    puts $report [format "  u_lane%d/core_clk arrival %.1f ps, slew %.1f ps, partition insertion %.1f ps, registers at %.1f ps, top registers %+.1f ps" \
        $m $arrival $slew $inside [expr {$arrival + $inside}] $offset]
}
set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
lappend verdicts [format "core_clk partition pins within %.1f ps of each other, target %d ps: %s" $spread \
    $pin_spread_target [expr {$spread <= $pin_spread_target ? "met" : "missed"}]]
lappend verdicts [format "core_clk top registers' mean within %.1f ps of every partition's registers, target %d ps: %s" \
    $worst_offset $alignment_target [expr {$worst_offset <= $alignment_target ? "met" : "missed"}]]

# reg_clk
set register_times [lmap pin [all_registers -clock reg_clk -edge_triggered -clock_pins] {latency $pin}]
puts $report [format "reg_clk registers %d, latency min %.1f mean %.1f max %.1f ps" [llength $register_times] \
    [tcl::mathfunc::min {*}$register_times] [mean $register_times] [tcl::mathfunc::max {*}$register_times]]

# forwarded clocks against the receive bits of their module at the partition pins
set worst_forwarded 0.0
for {set m 0} {$m < $partition_count} {incr m} {
    set clock_arrival [latency [get_pins u_lane$m/fwd_clk]]
    set data_times {}
    foreach pin [get_pins u_lane$m/phy_rx_*] {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        lappend data_times [expr {max($rise, $fall) - 330.0}]
    }
    set data_mean [mean $data_times]
    set gap [expr {$data_mean - $clock_arrival}]
    set worst_forwarded [expr {max($worst_forwarded, abs($gap))}]
    puts $report [format "  fwd_clk%d at u_lane%d %.1f ps, receive bits %.1f ps after the PHY's delay, %+.1f ps" \
        $m $m $clock_arrival $data_mean $gap]
}
lappend verdicts [format "fwd_clk<m> within %.1f ps of its module's receive bits, target %d ps: %s" $worst_forwarded \
    $forwarded_target [expr {$worst_forwarded <= $forwarded_target ? "met" : "missed"}]]

puts $report ""
puts $report [join $verdicts \n]
close $report
puts [join $verdicts \n]
