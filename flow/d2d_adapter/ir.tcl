source [file join [file dirname [info script]] settings.tcl]
set stage [expr {[info exists ::env(D2D_IR_STAGE)] ? $::env(D2D_IR_STAGE) : "placed"}]
read_db $results/$stage.odb
source $flow_dir/libraries.tcl

# resistances
# The platform's values for M1 to M7 and V1 to V8 are per um of minimum-width wire and equal the sheet and cut
# resistances that sign-off takes. M8 and M9 have none, so they get the PDK's 0.401 ohm/sq over their 0.04 um
# minimum width.
set upper_sheet_ohms 0.401
source $platform_dir/setRC.tcl
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {$upper_sheet_ohms / 0.04 / 1000}]
}

# partition supply model
# Sign-off draws a partition's whole current at one node tied to the middle of every supply pin, where this
# analysis would spread it over all nodes of the pins and read a quarter of sign-off's drop. For the analysis
# alone, each copy gets a stand-in block at its place whose supply pins are short pieces across the middle of
# the partition's pins, and it draws the partition's power in its place. The partition's pins are laid as M5
# straps of the net, so that the stand-in's pins reach the grid. Each piece takes an equal share and is joined
# at the closest stack, so the model reads higher than sign-off, by about a fifth on the first grid.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partition [[ord::get_db] findMaster $partition_master]
set lef_file [open $results/ir_stand_in.lef w]
puts $lef_file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef_file "MACRO ${partition_master}_supply\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef_file [format "  SIZE %.3f BY %.3f ;" [expr {[$partition getWidth] / double($dbu)}] [expr {[$partition getHeight] / double($dbu)}]]
foreach mterm [$partition getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    puts $lef_file "  PIN [$mterm getName]\n    DIRECTION INOUT ;\n    USE [$mterm getSigType] ;\n    PORT\n      LAYER M5 ;"
    set middle [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2.0 / $dbu}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $lef_file [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($dbu)}] \
                [expr {$middle - 0.024}] [expr {[$box xMax] / double($dbu)}] [expr {$middle + 0.024}]]
        }
    }
    puts $lef_file "    END\n  END [$mterm getName]"
}
puts $lef_file "END ${partition_master}_supply\nEND LIBRARY"
close $lef_file
read_lef $results/ir_stand_in.lef
set stand_in [[ord::get_db] findMaster ${partition_master}_supply]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set supply [odb::dbInst_create $block $stand_in [$inst getName]_supply]
    $supply setOrient [$inst getOrient]
    $supply setLocation {*}[$inst getLocation]
    $supply setPlacementStatus FIRM
    foreach net {VDD VSS} {
        [$supply findITerm $net] connect [$block findNet $net]
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach shape [[$inst findITerm $net] getGeometries] {
            lassign $shape layer box
            odb::dbSBox_create $swire $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
    }
}

# power
# The partition's power is the figure of its own sign-off run, its four SRAMs included. The top's own power is
# the routed top's figure less the partitions, spread evenly over its logic cells, because sign-off's workload
# gives no cell of the top much more than the others.
set partition_mw 25.03
set top_mw 64.7
set partitions {}
set top_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions [$inst getName]
    } elseif {$master eq $stand_in} {
        continue
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
        lappend top_insts [$inst getName]
    }
}
if {[llength $partitions] != $partition_count || [llength $top_insts] == 0} {
    error "[llength $partitions] partitions and [llength $top_insts] top cells in $stage.odb"
}
foreach name $partitions {
    set_pdnsim_inst_power -inst $name -power 0.0
    set_pdnsim_inst_power -inst ${name}_supply -power [expr {$partition_mw / 1000}]
}
set each [expr {$top_mw / 1000 / [llength $top_insts]}]
foreach name $top_insts {
    set_pdnsim_inst_power -inst $name -power $each
}
set total_mw [expr {$partition_count * $partition_mw + $top_mw}]

# worst drop in mV from the voltage of every pin on the net, for each partition and for the top's own cells
proc drops_mv {net tag} {
    global results supply_volts
    set csv $results/ir_${tag}_$net.csv
    file delete $csv
    analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $csv -error_file $results/ir_${tag}_$net.errors \
        -enable_em -em_outfile $results/ir_${tag}_$net.current.csv
    set nominal [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set worst [dict create top 0.0]
    set pins 0
    set file [open $csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {[lsearch -exact $::partitions [string range $inst 0 end-7]] >= 0} {
            set part [string range $inst 0 end-7]
        } elseif {[lsearch -exact $::partitions $inst] >= 0} {
            continue
        } else {
            set part top
        }
        if {![dict exists $worst $part]} {
            dict set worst $part 0.0
        }
        dict set worst $part [expr {max([dict get $worst $part], abs($volts - $nominal) * 1000)}]
        incr pins
    }
    close $file
    if {$pins == 0 || [dict size $worst] != $::partition_count + 1} {
        error "the drop analysis of $net gave $pins pin voltages, [expr {[dict size $worst] - 1}] of them at partitions"
    }
    return $worst
}

proc summary_line {case net worst} {
    global supply_volts
    set partitions [dict remove $worst top]
    set worst_partition [lindex [lsort -real -decreasing -stride 2 -index 1 $partitions] 0]
    set partition_mv [dict get $partitions $worst_partition]
    set worst_mv [expr {max($partition_mv, [dict get $worst top])}]
    format "%-10s %-3s worst %5.2f mV %4.2f%%  partitions %5.2f mV %4.2f%% (%s)  top cells %5.2f mV %4.2f%%" \
        $case $net $worst_mv [expr {$worst_mv / 10 / $supply_volts}] $partition_mv [expr {$partition_mv / 10 / $supply_volts}] \
        $worst_partition [dict get $worst top] [expr {[dict get $worst top] / 10 / $supply_volts}]
}

set summary [open $results/[expr {$stage eq "placed" ? "ir_summary.txt" : "ir_${stage}_summary.txt"}] w]
set line [format "%s: %.1f mW, %d x %.2f mW in the partitions and %.1f mW over %d top cells, at %.2f V" \
    $stage $total_mw $partition_count $partition_mw $top_mw [llength $top_insts] $supply_volts]
puts $line
puts $summary $line
foreach net {VDD VSS} {
    set line [summary_line grid $net [drops_mv $net grid]]
    puts $line
    puts $summary $line
}

# drop by segment
# With D2D_IR_SEGMENTS set, each part of the path is made nearly ideal in turn, and the fall in the worst drop
# is that part's share. The shares do not add up to the whole, because an ideal part also spreads the current
# over more of the others, most of all an ideal M5, which joins every stack along a partition's pins.
if {[info exists ::env(D2D_IR_SEGMENTS)]} {
    set ideal 1e-9
    set segments [dict create \
        m9 {{layer M9}} \
        m8 {{layer M8} {via V8}} \
        stacks {{via V5} {via V6} {via V7} {layer M6} {layer M7}} \
        m5 {{layer M5}} \
        rails {{layer M1} {layer M2} {layer M3} {layer M4} {via V1} {via V2} {via V3} {via V4}}]
    dict for {segment parts} $segments {
        source $platform_dir/setRC.tcl
        foreach layer {M8 M9} {
            set_layer_rc -layer $layer -resistance [expr {$upper_sheet_ohms / 0.04 / 1000}]
        }
        foreach part $parts {
            lassign $part kind name
            set_layer_rc -$kind $name -resistance $ideal
        }
        foreach net {VDD VSS} {
            set line [summary_line "no_$segment" $net [drops_mv $net no_$segment]]
            puts $line
            puts $summary $line
        }
    }
}
close $summary
