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

# the gates and buffers ahead of a register's data inputs, back to registers, ports, partitions or cells that
# already belong to a group
proc fanin_cone {inst} {
    set found {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE} && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock] || [$driver getGroup] ne "NULL" || [dict exists $found $driver]} {
                continue
            }
            dict set found $driver 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    dict keys $found
}

# whether a register drives or takes a partition pin, through buffers and inverters
proc partition_register {inst} {
    foreach net [concat [list [output_net $inst]] [lmap repeater [output_repeaters $inst] {output_net $repeater}]] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "NULL" || ![is_repeater $driver]} {
                    break
                }
                set net [input_net $driver]
            }
            if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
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

# cells that repair added inside a region's box join its group
# Legalisation keeps cells of no group out of every region, so a buffer that repair puts beside a port buffer in
# a band or column would else be moved to the nearest free channel, far from both of its pins.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "adopted $adopted new cells into the regions they stand in"
}
