source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]

# chains of each clock, on their scan_in and scan_out bits
set chains {core_clk {0 1 2 3} fwd_clk {4 5}}

# removes a cell and the nets left without a pin
proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# scan flops by clock
# the reset synchronisers' flops clear asynchronously and were never swapped
set domain {}
foreach clock [dict keys $chains] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master]} {
            if {[string match DFFASRHQN* $master]} continue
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
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $domain [$inst getName]]} {
        error "stitch: [$inst getName] is on neither clock"
    }
}

# chain units
# a synchroniser's first stage goes into its chain right ahead of its second
# stage, so that it drives no flop but the second stage and ends no chain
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
    if {[dict exists $paired $name] || [regexp {first_stage\$} $name]} continue
    dict lappend units $clock [list $name]
}

proc centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength $unit]
    }
    return $size
}

# cuts units sorted by x into the given number of groups of nearly equal flop counts
proc split_by_x {units count} {
    set sorted [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
    set total [unit_size $units]
    set groups {}
    set group {}
    set done 0
    set index 1
    foreach entry $sorted {
        set unit [lindex $entry 1]
        if {$index < $count && $done + [llength $unit] / 2.0 > $total * $index / double($count)} {
            lappend groups $group
            set group {}
            incr index
        }
        lappend group $unit
        incr done [llength $unit]
    }
    lappend groups $group
    return $groups
}

# orders units in bands 2.16 um high, turning at each band, downwards or upwards
proc serpentine {units downwards} {
    set height [expr {round(2.16 * [[ord::get_db_block] getDefUnits])}]
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {$y / $height}]
        if {$downwards} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# units of one clock net in a row, each run in turn up or down
# Flops behind one clock gate share a subtree, so a chain that keeps to it
# meets hold in shift without padding. Neighbouring bits of the receive FIFO's
# entries lie together but hang on different gates.
proc by_gate {units downwards} {
    set groups {}
    foreach unit $units {
        set net [[[[ord::get_db_block] findInst [lindex $unit 0]] findITerm CLK] getNet]
        dict lappend groups [$net getName] $unit
    }
    set ordered {}
    foreach net [lsort [dict keys $groups]] {
        lappend ordered {*}[serpentine [dict get $groups $net] $downwards]
        set downwards [expr {!$downwards}]
    }
    return $ordered
}

# order by location
# each clock's flops are cut into strips by x, one a chain, and each chain
# runs down and up the west half of its strip and then the east half, one
# clock net at a time
set order {}
dict for {clock bits} $chains {
    set strips [split_by_x [dict get $units $clock] [llength $bits]]
    foreach bit $bits strip $strips {
        lassign [split_by_x $strip 2] west east
        set chain {}
        foreach unit [concat [by_gate $west 1] [by_gate $east 0]] {
            lappend chain {*}$unit
        }
        dict set order $bit $chain
    }
}

# stitching
# the scan outputs were driven from a tie cell through buffers
set tie_net [$block findNet scan_tie_low]
set report [open $stage_out.chains w]
set freed {}
foreach {clock bits} $chains {
    foreach bit $bits {
        set chain [dict get $order $bit]
        set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
        foreach name $chain {
            set inst [$block findInst $name]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne $tie_net} {
                error "stitch: $name has its scan input on [[$scan_input getNet] getName], not the tie"
            }
            $scan_input disconnect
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
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend freed [$input getNet]
                }
            }
            remove_cell $driver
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
foreach net [concat [list $tie_net] [lsort -unique $freed]] {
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
puts "stitch: $flops flops in [dict size $order] chains"

source [file join [file dirname [info script]] save.tcl]
