source $::env(PNR_HOOKS)
source eco/reroute.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)

# fill comes back after routing
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
eco_snapshot

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "map edit: no instance $name in the layout"
    }
    return $inst
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "map edit: no cell $name in the updated libraries"
    }
    return $master
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "map edit: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# new nets take the synthesis' names with a prefix, since the layout has nets of the same numbers
set new_nets [dict create]
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block map_eco_net$name]
        if {$net eq "NULL"} {
            error "map edit: net map_eco_net$name exists"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

set ties [dict create]
proc reference_net {reference} {
    global block ties
    set value [string range $reference [expr {[string first : $reference] + 1}] end]
    switch -glob -- $reference {
        new:* { return [new_net $value] }
        pin:* {
            set slash [string last / $value]
            return [pin_net [find_inst [string range $value 0 [expr {$slash - 1}]]] [string range $value [expr {$slash + 1}] end]]
        }
        port:* {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} { error "map edit: no port $value" }
            return [$bterm getNet]
        }
        const:* {
            if {![dict exists $ties $value]} {
                set master [find_master [expr {$value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_R]
                set tie [odb::dbInst_create $block $master map_eco_tie$value]
                set net [odb::dbNet_create $block map_eco_tie${value}_net]
                odb::dbITerm_connect [$tie findITerm [expr {$value ? "H" : "L"}]] $net
                dict set ties $value $net
            }
            return [dict get $ties $value]
        }
        default { error "map edit: reference not parsed: $reference" }
    }
}

# the edit
set registers {}
set cells {}
set ends {}
set file [open $::env(ECO_EDIT)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register { lappend registers $fields }
        cell { lappend cells $fields }
        end { lappend ends $fields }
        default { error "map edit: line not parsed: $line" }
    }
}
close $file
if {[llength $ends] == 0 && [llength $registers] == 0} {
    error "map edit: the edit changes nothing"
}
set report [open $out.edit.txt w]

# new registers, as scan flops on the chain and clock leaf of their first neighbour in the edit
# A register joins its chain right after that neighbour, whose next link it takes over.
set added {}
foreach fields $registers {
    lassign $fields kind name master
    if {![string match DFFHQNx1_* $master]} {
        error "map edit: register $name is a $master"
    }
    set neighbour NULL
    foreach fields_end $ends {
        set neighbour [find_inst [lindex $fields_end 1]]
        break
    }
    if {$neighbour eq "NULL"} {
        error "map edit: register $name has no neighbour among the changed registers"
    }
    set flop [odb::dbInst_create $block [find_master SDFHx1_ASAP7_75t_R] $name]
    lappend added $flop
    set link [pin_net $neighbour QN]
    set next {}
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "map edit: [$neighbour getName] drives [llength $next] scan inputs"
    }
    set next [lindex $next 0]
    foreach pin {CLK SE} {
        odb::dbITerm_connect [$flop findITerm $pin] [pin_net $neighbour $pin]
    }
    odb::dbITerm_connect [$flop findITerm SI] $link
    $next disconnect
    foreach field [lrange $fields 3 end] {
        set equals [string first = $field]
        odb::dbITerm_connect [$flop findITerm [string range $field 0 [expr {$equals - 1}]]] \
            [reference_net [string range $field [expr {$equals + 1}] end]]
    }
    odb::dbITerm_connect $next [pin_net $flop QN]
    puts $report "register added: $name ([[$flop getMaster] getName]), clock [[pin_net $flop CLK] getName], scan chain after [$neighbour getName] and before [[$next getInst] getName]"
    set location($name) [$neighbour getLocation]
}

# the changed logic
foreach fields $cells {
    lassign $fields kind name master
    set inst [odb::dbInst_create $block [find_master $master] map_eco$name]
    if {$inst eq "NULL"} {
        error "map edit: instance map_eco$name exists"
    }
    lappend added $inst
    foreach field [lrange $fields 3 end] {
        set equals [string first = $field]
        odb::dbITerm_connect [$inst findITerm [string range $field 0 [expr {$equals - 1}]]] \
            [reference_net [string range $field [expr {$equals + 1}] end]]
    }
}
puts $report "cells added: [llength $cells]"

# the changed registers take their new logic; the old cones, now unread, are swept
set unread {}
foreach fields $ends {
    lassign $fields kind name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        lappend unread $old
    }
    odb::dbITerm_connect $iterm [reference_net $reference]
}
puts $report "register inputs reconnected: [llength $ends]"
set removed {}
while {[llength $unread]} {
    set net [lindex $unread 0]
    set unread [lrange $unread 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL" || [$driver isDoNotTouch]} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram|TAP|FILL|DECAP)} $master]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ni $unread} {
            lappend unread $input
        }
    }
}
puts $report "cells removed as unread: [llength $removed]"
foreach line [lsort $removed] {
    puts $report "  $line"
}
global_connect

# placement
# Each new cell starts at the mean place of the cells it connects to, taken over a few passes so that cells
# between new ones follow them, and is then legalised with every other cell locked.
foreach inst $added {
    if {![info exists location([$inst getName])]} {
        set location([$inst getName]) {}
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[info exists location([$peer getName])]} {
                    if {$location([$peer getName]) eq {}} continue
                    lassign $location([$peer getName]) x y
                } else {
                    lassign [$peer getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set location([$inst getName]) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $added {
    if {$location([$inst getName]) eq {}} {
        error "map edit: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}$location([$inst getName])
    $inst setPlacementStatus PLACED
}
# ties stand by their first load
foreach net [dict values $ties] {
    set tie NULL
    set load NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } elseif {$load eq "NULL"} {
            set load [$iterm getInst]
        }
    }
    $tie setLocation {*}[$load getLocation]
    $tie setPlacementStatus PLACED
}
eco_legalise

# incremental route of the nets whose pins changed or moved
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental
eco_reroute $out
close $report
write_db $out.odb
write_def $out.def
