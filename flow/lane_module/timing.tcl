source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement
set mode [file rootname [file tail $::env(SDC_FILE)]]

# cells without taps, fill and decap, and the SLVT share
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $stage_out.txt w]
puts $report "mode $mode"
puts $report [format "cells %d, flops %d, SLVT %.1f%%, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cells $flops [expr {100.0 * $slvt / $cells}] $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps at this corner, ideal clocks" [worst_slack -min]]

# worst setup slack by interface
foreach {interface direction ports} {
    "stream transmit" from {st_tx_*}
    "stream receive" to {st_rx_*}
    "PHY transmit" to {phy_tx_*}
    "PHY receive" from {phy_rx_*}
    "configuration in" from {cfg_valid cfg_write cfg_addr* cfg_wdata*}
    "configuration out" to {cfg_ack cfg_rdata*}
    "control in" from {ctl_* core_rst_n}
    "status out" to {sts_*}
} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay max -sort_by_slack -group_path_count 1]
    puts $report [format "port %-18s %8.1f ps" $interface [get_property [lindex $paths 0] slack]]
}
close $report

with_output_to_variable setup { check_setup -verbose }
set report [open $stage_out.txt a]
puts $report "\ncheck_setup:\n$setup"
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $stage_out.txt
report_checks -path_delay min -sort_by_slack -group_path_count 2 -digits 1 >> $stage_out.txt
