source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M2-M5

# constraints
# every endpoint is timed and every register is clocked
if {![check_setup -verbose]} {
    error "place: the constraints leave endpoints untimed or registers unclocked"
}

# macros
# each lies inside the core, on the manufacturing grid, fixed in place and apart from the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "place: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies
# every supply pin of every instance is on its supply net, and each net is one grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# global placement
# not timing-driven: setup has over 100 ps in hand at this clock, and timed
# placement spent 9% of cell area on buffers and sizes that the outline lacks
set_placement_padding -global -left 1 -right 1
global_placement -routability_driven -density 0.6

source [file join [file dirname [info script]] save.tcl]
