source [file join [file dirname [info script]] settings.tcl]
read_db $results/placed.odb
source $flow_dir/libraries.tcl
read_sdc $::env(D2D_SDC)
source $platform_dir/setRC.tcl
# the platform gives M8 and M9 no resistance, so they take the values of its extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# estimated power
# Before the partitions are hardened the block is taken at 1.8 W/mm2 over the die, SRAMs included at 3 mW each.
# The rest is split by the planned cell counts, 26,000 in each partition and 18,000 at the top. The bound case
# puts the SRAMs on top of the 1.8 W/mm2.
set power_density 1.8
set sram_mw 3.0
set srams_per_partition 4
set partition_cells 26000
set top_cells 18000

set block [ord::get_db_block]
set die [$block getDieArea]
set die_mm2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] / 1e6}]
set partitions {}
set top_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions [$inst getName]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
        lappend top_insts [$inst getName]
    }
}
set all_cells [expr {$partition_count * $partition_cells + $top_cells}]
set sram_total [expr {$partition_count * $srams_per_partition * $sram_mw}]

# worst drop in mV from the voltage of every pin on the net, for the partitions' pins and for the top's own cells
proc drops_mv {net} {
    global results supply_volts partition_master
    set csv $results/ir_$net.csv
    file delete $csv
    analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $csv -error_file $results/ir_$net.errors
    set nominal [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set worst [dict create partition 0.0 top 0.0]
    set pins 0
    set file [open $csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set part [expr {[string match u_lane* $inst] ? "partition" : "top"}]
        dict set worst $part [expr {max([dict get $worst $part], abs($volts - $nominal) * 1000)}]
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "the drop analysis of $net gave no pin voltages"
    }
    return $worst
}

set summary [open $results/ir_summary.txt w]
foreach case {estimate bound} {
    set total_mw [expr {$power_density * $die_mm2 * 1000 + ($case eq "bound" ? $sram_total : 0)}]
    set logic_mw [expr {$total_mw - $sram_total}]
    set partition_mw [expr {$logic_mw * $partition_cells / $all_cells + $srams_per_partition * $sram_mw}]
    set top_mw [expr {$logic_mw * $top_cells / $all_cells}]
    foreach name $partitions {
        set_pdnsim_inst_power -inst $name -power [expr {$partition_mw / 1000}]
    }
    set each [expr {$top_mw / 1000 / [llength $top_insts]}]
    foreach name $top_insts {
        set_pdnsim_inst_power -inst $name -power $each
    }
    foreach net {VDD VSS} {
        set worst [drops_mv $net]
        set line [format "%-8s %-3s total %6.1f mW  partition %5.2f mW  top %5.2f mW over %d cells  worst %5.2f mV %4.2f%%  at partition pins %5.2f mV  at top cells %5.2f mV" \
            $case $net $total_mw $partition_mw $top_mw [llength $top_insts] \
            [tcl::mathfunc::max {*}[dict values $worst]] [expr {100 * [tcl::mathfunc::max {*}[dict values $worst]] / 1000 / $supply_volts}] \
            [dict get $worst partition] [dict get $worst top]]
        puts $line
        puts $summary $line
    }
}
close $summary
