# buffers and inverters, by their Liberty function
set repeater_masters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeater_masters [get_name $cell] 1
    }
}

proc is_repeater {inst} {
    dict exists $::repeater_masters [[$inst getMaster] getName]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the register that drives a net, through buffers and inverters
proc upstream_register {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        if {![is_repeater $driver]} {
            return NULL
        }
        set net [input_net $driver]
    }
    return NULL
}

# the registers that a net reaches through at most three gates, such as a reset gate ahead of a valid register
proc downstream_registers {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend found $inst
            } elseif {![$master isBlock] && $depth < 3} {
                lappend pending [list [output_net $inst] [expr {$depth + 1}]]
            }
        }
    }
    lsort -unique $found
}

# the buffers and inverters that a register's output passes before it reaches other logic or a port buffer
proc output_repeaters {inst} {
    set found {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $load] && $load ni $found
                && [llength [[output_net $load] getBTerms]] == 0} {
                lappend found $load
                lappend pending [output_net $load]
            }
        }
    }
    return $found
}

# the port buffer, the buffer or inverter right on the port's net
proc port_buffers {bterm} {
    set found {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[is_repeater [$iterm getInst]]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

# an inclusive placement region holding the given instances
proc placement_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "region $name: [llength $insts] instances in [lmap value $box {format %.3f $value}]"
}
