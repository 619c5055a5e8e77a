set block [ord::get_db_block]

# top chains on their scan_in and scan_out bits
set chains {core_clk {0 1 2 3 4 5 6 7} reg_clk {8}}

# removes a cell and the nets left without a pin
proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# scan flops by clock
# all_registers follows each clock through the clock gates, so a flop clocked by two clocks is an error
set domain {}
foreach clock [dict keys $chains] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master]} {
            if {[string match DFFASRHQN* $master]} {
                continue
            }
            error "stitch: [$inst getName] ($master) on $clock is no scan flop"
        }
        if {[dict exists $domain [$inst getName]]} {
            error "stitch: [$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
        }
        dict set domain [$inst getName] $clock
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $domain [$inst getName]]} {
            error "stitch: [$inst getName] is on no top chain clock"
        }
    }
}

# chain units
# A synchroniser's first stage goes into its chain right ahead of its own second stage, so that it drives no flop
# but the second stage and never ends a chain.
set units {}
set paired {}
dict for {name clock} $domain {
    if {[regexp {^(.*)first_stage(\$.*)$} $name -> prefix suffix]} {
        set second "${prefix}second_stage$suffix"
        if {![dict exists $domain $second] || [dict get $domain $second] ne $clock} {
            error "stitch: synchroniser $name has no second stage on $clock"
        }
        dict set paired $second 1
        dict lappend units $clock [list $name $second]
    }
}
dict for {name clock} $domain {
    if {[dict exists $paired $name] || [regexp {first_stage\$} $name]} {
        continue
    }
    dict lappend units $clock [list $name]
}

# order by location
# The flops of each clock are laid along one path that sweeps the die from west to east in columns of 5 um,
# up one column and down the next. The path is cut into chains of equal length, so each chain holds one
# stretch of the die and is joined to its ports at the north centre by one long wire at each end.
set column [ord::microns_to_dbu 5.0]
proc path_key {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set slice [expr {$x / $::column}]
    list $slice [expr {$slice % 2 ? -$y : $y}]
}
set order {}
dict for {clock bits} $chains {
    set keyed [lmap unit [dict get $units $clock] {concat [path_key [lindex $unit 0]] [list $unit]}]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set total 0
    foreach unit $sorted {
        incr total [llength $unit]
    }
    set count [llength $bits]
    set index 0
    set done 0
    set chain {}
    foreach unit $sorted {
        if {$index < $count - 1 && $done + [llength $unit] / 2.0 > $total * ($index + 1) / double($count)} {
            dict set order [lindex $bits $index] $chain
            set chain {}
            incr index
        }
        lappend chain {*}$unit
        incr done [llength $unit]
    }
    dict set order [lindex $bits $index] $chain
}

# stitching
# The scan enable reaches every scan flop from its port buffer. The scan outputs were driven from a tie cell
# through buffers, which go.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![is_repeater [[lindex $port_loads 0] getInst]]} {
    error "stitch: scan_en drives [llength $port_loads] pins, not its port buffer alone"
}
set scan_enable [output_net [[lindex $port_loads 0] getInst]]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
    }
}
set report [open $results/chains.txt w]
set freed {}
dict for {clock bits} $chains {
    foreach bit $bits {
        set chain [dict get $order $bit]
        set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$bit"]
            [$block findBTerm "scan_in\[$bit\]"] connect $previous
        }
        foreach name $chain {
            set inst [$block findInst $name]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                error "stitch: $name has its scan input on [[$scan_input getNet] getName] already"
            }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${bit}_$name"]
                [$inst findITerm QN] connect $previous
            }
        }

        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend freed [$input getNet]
                    }
                }
                remove_cell $driver
            }
        }
        $port disconnect
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
        $port connect $previous

        puts $report "chain $bit $clock [llength $chain]"
        foreach name $chain {
            puts $report "  $name"
        }
    }
}
close $report

# ties left without loads
foreach net [lsort -unique $freed] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            error "stitch: [$net getName] still drives [[$iterm getInst] getName]"
        }
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "stitch: [$net getName] is driven by [$driver getName], not a tie"
        }
        remove_cell $driver
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "stitch: [$inst getName] has no scan input"
    }
}
set sizes [lmap bit [lsort -integer [dict keys $order]] {llength [dict get $order $bit]}]
puts "stitch: $flops flops in [dict size $order] chains of $sizes"

# port buffers of the top chains, which had none while their ports were tied
# The last flop of a chain may also drive functional logic, so its port gets a buffer of its own.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
dict for {clock bits} $chains {
    foreach bit $bits {
        insert_buffer -net [get_name [get_nets -of_objects [get_ports "scan_in\[$bit\]"]]] -buffer_cell $port_buffer_cell \
            -buffer_name scan_in_port_$bit -net_name scan_in_buffered_$bit
        set port [$block findBTerm "scan_out\[$bit\]"]
        set chain_end [$port getNet]
        set buffer [odb::dbInst_create $block $buffer_master scan_out_port_$bit]
        set port_net [odb::dbNet_create $block scan_out_buffered_$bit]
        $port disconnect
        $port connect $port_net
        [$buffer findITerm A] connect $chain_end
        [$buffer findITerm Y] connect $port_net
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
        $buffer setPlacementStatus PLACED
    }
}
