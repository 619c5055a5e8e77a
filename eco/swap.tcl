source $::env(PNR_HOOKS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_OUT).changes.txt w]

# cell map
set replacements [dict create]
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    # a flavour that the layout's libraries lack can't be in it
    if {[$db findMaster [lindex $fields 0]] eq "NULL"} continue
    set parts {}
    foreach {master pins} [lrange $fields 1 end] {
        if {[$db findMaster $master] eq "NULL"} {
            error "eco: replacement $master of [lindex $fields 0] is not in the layout's libraries"
        }
        set map {}
        foreach pair [split $pins ,] {
            lassign [split $pair =] new old
            lappend map $new $old
        }
        lappend parts [list $master $map]
    }
    dict set replacements [lindex $fields 0] $parts
}
close $file
puts "eco: [dict size $replacements] withdrawn cells in the map"

# fill comes back after routing
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers fillers removed"

# hold buffers
# Those that repair put in are taken out, their input and output nets joined, and hold is repaired again at
# the updated capacitance with the kept cells. Port buffers are dont_touch and take the map's cell instead.
set touched_nets [dict create]
set changed [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    foreach pattern $::env(ECO_REMOVE) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend hold_buffers $inst
            break
        }
    }
}
foreach inst $hold_buffers {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set input $net
        } elseif {[$iterm isOutputSignal]} {
            set output $net
        }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
        error "eco: hold buffer [$inst getName] is not connected on both sides"
    }
    # the net with a port keeps its name
    set keep $input
    set gone $output
    if {[llength [$output getBTerms]] > 0} {
        if {[llength [$input getBTerms]] > 0} {
            error "eco: hold buffer [$inst getName] joins two ports"
        }
        set keep $output
        set gone $input
    }
    odb::dbInst_destroy $inst
    # a port buffer on the far side stays dont_touch once it is connected again
    foreach iterm [$gone getITerms] {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        odb::dbITerm_connect $iterm $keep
        $load setDoNotTouch $kept
    }
    dict unset touched_nets [$gone getName]
    odb::dbNet_destroy $gone
    dict set touched_nets [$keep getName] $keep
}
puts $report "hold buffers removed: [llength $hold_buffers]"

# ties for inputs that the map holds at 0 or 1
# Cells in one square of 8.64 um and of one flavour share a tie, placed where the first of them stood.
set tie_square 8640
set ties [dict create]
proc tie_net {value flavour x y} {
    global ties tie_square block db changed touched_nets
    set key [list $value $flavour [expr {$x / $tie_square}] [expr {$y / $tie_square}]]
    if {[dict exists $ties $key]} {
        return [dict get $ties $key]
    }
    set master [$db findMaster [expr {$value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "eco: no tie cell of flavour $flavour"
    }
    # a net of the same name as its tie would share its entry in the SPEF name map
    set name eco_tie[dict size $ties]
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            odb::dbITerm_connect [$tie findITerm [$mterm getName]] $net
        }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    dict set changed $name 1
    dict set touched_nets [$net getName] $net
    dict set ties $key $net
    return $net
}

proc same_pins {inst master} {
    set old [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set new [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    expr {$old eq $new}
}

# replacement
# A cell with the same pins is swapped in place and keeps its name. A cell with a tied input, or a pair, takes
# the name for its first cell, the second is named after it with _eco, and the net between them with _eco_link.
set swapped 0
set tied 0
set paired 0
set by_master [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $replacements $name]} continue
    set parts [dict get $replacements $name]
    dict incr by_master $name
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [[$iterm getMTerm] getName] $net
            dict set touched_nets [$net getName] $net
        }
    }
    # port buffers are kept from repair, and keep that after their replacement
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set first [$db findMaster [lindex $parts 0 0]]
    if {[llength $parts] == 1 && [same_pins $inst $first] && [lsort -unique [dict values [lindex $parts 0 1]]] eq [lsort [dict keys [lindex $parts 0 1]]]} {
        $inst swapMaster $first
        $inst setDoNotTouch $keep
        dict set changed [$inst getName] 1
        incr swapped
        continue
    }
    set inst_name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    if {[llength $parts] > 1} {
        set inner [odb::dbNet_create $block ${inst_name}_eco_link]
        dict set touched_nets [$inner getName] $inner
    }
    set index 0
    foreach part $parts {
        lassign $part master_name map
        set master [$db findMaster $master_name]
        set new_name [expr {$index == 0 ? $inst_name : "${inst_name}_eco"}]
        set new [odb::dbInst_create $block $master $new_name]
        regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
        foreach {pin old} $map {
            if {$old in {0 1}} {
                odb::dbITerm_connect [$new findITerm $pin] [tie_net $old $flavour $x $y]
                continue
            }
            set net [expr {$old eq "-" ? $inner : ([dict exists $nets $old] ? [dict get $nets $old] : "NULL")}]
            if {$net eq "NULL"} continue
            odb::dbITerm_connect [$new findITerm $pin] $net
        }
        $new setOrient $orient
        $new setLocation [expr {$x + $index * [$first getWidth]}] $y
        $new setPlacementStatus PLACED
        if {$keep} {
            $new setDoNotTouch 1
        }
        dict set changed $new_name 1
        incr index
    }
    if {[llength $parts] == 1} {
        incr tied
    } else {
        incr paired
    }
}
global_connect
puts $report "tie cells added: [dict size $ties]"
puts $report "replaced by one cell: $swapped"
puts $report "replaced by one cell with a tied input: $tied"
puts $report "replaced by a pair: $paired"
foreach name [lsort [dict keys $by_master]] {
    puts $report "  $name [dict get $by_master $name]"
}

# legalisation
# cells that were not replaced are locked, so that only the new ones move
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach name [dict keys $changed] {
    dict set before $name [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach name [dict keys $changed] {
    if {[[$block findInst $name] getLocation] ne [dict get $before $name]} {
        incr moved
    }
}
puts $report "new or swapped cells moved by legalisation: $moved"

# incremental route of the nets whose pins changed
set_routing_layers {*}$::env(ECO_LAYERS)
global_route -start_incremental
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
puts $report "nets rerouted for changed pins: [dict size $touched_nets]"
close $report

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
