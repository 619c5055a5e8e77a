# what repair changes, found against a snapshot of every instance and net taken before it

proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_insts [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::eco_nets [dict create]
    foreach net [$block getNets] {
        dict set ::eco_nets [$net getName] [net_pins $net]
    }
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# only cells that repair added or resized, and those named free, move; the rest are locked meanwhile
proc eco_legalise {{free {}}} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_insts $name] && $name ni $free
            && [lindex [dict get $::eco_insts $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# nets whose pins changed, or whose cells were resized or moved, lose their wires and are routed again;
# global_route -start_incremental must have come before repair
proc eco_reroute {out args} {
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set moved 0
    set changed_insts [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_insts $name]} {
            incr added
            dict set changed_insts $name 1
            continue
        }
        lassign [dict get $::eco_insts $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            dict set changed_insts $name 1
        }
        if {$location ne [$inst getLocation]} {
            incr moved
            dict set changed_insts $name 1
        }
    }
    set removed [expr {[dict size $::eco_insts] - ([llength [$block getInsts]] - $added)}]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        set touched [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            incr rerouted
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out.drc.rpt -verbose 1 {*}$args
    set line "eco changes: added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted"
    puts $line
    set file [open $out.changes.txt w]
    puts $file $line
    close $file
}
