# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# stack vias
# The stacks from M5 up to M8 are vias of the block's own, with their M6 and M7 pads cut into pieces along the
# strap, because a single pad across a wide M8 strap breaks the deck's largest M6 width. The cuts of V5, V6 and V7
# stand one above the other, so that every V7 lies inside its M7 piece with the deck's enclosure. The cuts keep
# to the middle of the M5 strap, because sign-off's drop analysis joins a column of cuts off the middle to the
# partition's pin at one node only, at the far end of the stack. Sizes are in database units.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# cut and pad sizes
set v5_width [expr {round(0.024 * $dbu)}]
set v6_width [expr {round(0.032 * $dbu)}]
set v7_width [expr {round(0.032 * $dbu)}]
# every cut also has a square of M5 under it and one of M8 over it, the size of a V6 or V7 cut
set cut_widths [dict create M5 $v6_width V5 $v5_width V6 $v6_width V7 $v7_width M8 $v7_width]
# V5 is as long as M6 is wide (V5.M6.AUX.2), and V6 and V7 are square
set cut_length [expr {round(0.032 * $dbu)}]
# V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1
set cut_enclosure [expr {round(0.011 * $dbu)}]
# a piece holds a column of cuts with this enclosure at both ends
set cut_span [expr {$cut_length + 2 * $cut_enclosure}]
# M7 is as wide as the cuts of V6 and V7 (V6.M7.AUX.2)
set m7_half [expr {round(0.032 * $dbu) / 2}]
# the M6 and M8 pads reach one enclosure past the outer cuts below them
set m6_reach [expr {$v5_width / 2 + $cut_enclosure}]
set m8_reach [expr {$v7_width / 2 + $cut_enclosure}]
set m5_half [expr {round($m5_width * $dbu) / 2}]

proc stack_box {via layer x1 x2 y1 y2} {
    odb::dbBox_create $via [$::tech findLayer $layer] [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
}
proc stack_via {name pieces height} {
    global block dbu stack_piece_gap stack_cut_pitch stack_columns
    global cut_widths cut_length cut_span m5_half m6_reach m7_half m8_reach
    set height [expr {round($height * $dbu)}]
    set step [expr {$height + round($stack_piece_gap * $dbu)}]
    set pitch [expr {round($stack_cut_pitch * $dbu)}]
    set cuts [expr {($height - $cut_span) / $pitch + 1}]
    set half_span [expr {($pieces * $height + ($pieces - 1) * ($step - $height)) / 2.0}]
    set column_half [expr {($stack_columns - 1) * $pitch / 2.0}]
    set columns {}
    for {set c 0} {$c < $stack_columns} {incr c} {
        lappend columns [expr {-$column_half + $c * $pitch}]
    }
    foreach pair {56 67 78} {
        set via [odb::dbVia_create $block ${name}_$pair]
        set layers [dict get {56 {M5 V5 M6} 67 {M6 V6 M7} 78 {M7 V7 M8}} $pair]
        for {set i 0} {$i < $pieces} {incr i} {
            set centre [expr {($i - ($pieces - 1) / 2.0) * $step}]
            set y1 [expr {$centre - $height / 2.0}]
            set y2 [expr {$centre + $height / 2.0}]
            foreach layer $layers {
                if {$layer eq "M6"} {
                    stack_box $via M6 [expr {-$column_half - $m6_reach}] [expr {$column_half + $m6_reach}] $y1 $y2
                    continue
                }
                foreach x $columns {
                    if {$layer eq "M7"} {
                        stack_box $via M7 [expr {$x - $m7_half}] [expr {$x + $m7_half}] $y1 $y2
                        continue
                    }
                    set cut_half [expr {[dict get $cut_widths $layer] / 2}]
                    for {set k 0} {$k < $cuts} {incr k} {
                        set y [expr {$centre + ($k - ($cuts - 1) / 2.0) * $pitch}]
                        stack_box $via $layer [expr {$x - $cut_half}] [expr {$x + $cut_half}] [expr {$y - $cut_length / 2}] [expr {$y + $cut_length / 2}]
                    }
                }
            }
        }
        if {$pair eq "56"} {
            stack_box $via M5 -$m5_half $m5_half -$half_span $half_span
        } elseif {$pair eq "78"} {
            stack_box $via M8 [expr {-$column_half - $m8_reach}] [expr {$column_half + $m8_reach}] -$half_span $half_span
        }
    }
    return [expr {2 * $half_span}]
}

# the largest stack first, then smaller ones for the short crossings at the ends of the bands
set stack_sizes {}
foreach {pieces height} [list $stack_pieces $stack_piece_height 2 $stack_piece_height 1 $stack_piece_height 1 0.3] {
    set name d2d_stack_${pieces}x[expr {round($height * 1000)}]
    lappend stack_sizes [stack_via $name $pieces $height] $name
}

# top grid
# M1 and M2 rails in the top's own rows, M5 straps in the bands and channels, and M8 and M9 straps over the whole
# block at the widest width and closest spacing of the deck. A 16 um pad covers at least two M9 straps of its net
# wherever it falls. The gap between the M8 straps lies on the partitions' centre line, where sign-off draws their
# current, so that a stack of each net stands 0.5 um from it.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $upper_strap_gap -pitch $upper_strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing $upper_strap_gap -pitch $upper_strap_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# default via arrays between M8 and M9 break the deck's cut spacing, so the cuts are spread
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen

# stacks from M5 to M8
# One stack stands at the middle of every crossing of an M5 strap of the top or an M5 supply pin of a partition
# with an M8 strap of the same net. Each piece of a stack closes the M6 tracks across it, and the mesh needs
# those over the partitions, so the full stack is kept for the crossings next to a partition's centre line,
# where sign-off draws the partition's current, and the others take one piece.
set partition_middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend partition_middles [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
proc near_middle {x y} {
    foreach middle $::partition_middles {
        lassign $middle x1 x2 y_middle
        if {$x > $x1 && $x < $x2 && abs($y - $y_middle) < $::upper_strap_pitch * $::dbu / 2} {
            return 1
        }
    }
    return 0
}
foreach net {VDD VSS} {
    set m5_rects {}
    set m8_rects {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M5"} {
                lappend m5_rects [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            } elseif {$layer eq "M8"} {
                lappend m8_rects [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        foreach shape [[$inst findITerm $net] getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq "M5"} {
                lappend m5_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set placed 0
    set full 0
    set missed 0
    foreach m5 [lsort -unique $m5_rects] {
        lassign $m5 ax1 ay1 ax2 ay2
        foreach m8 $m8_rects {
            lassign $m8 bx1 by1 bx2 by2
            if {$bx1 > $ax1 || $bx2 < $ax2 || $by2 <= $ay1 || $by1 >= $ay2} {
                continue
            }
            set low [expr {max($ay1, $by1)}]
            set high [expr {min($ay2, $by2)}]
            set x [expr {($ax1 + $ax2) / 2}]
            set y [expr {($low + $high) / 2}]
            set name ""
            foreach {span size} $stack_sizes {
                if {$span <= $high - $low && ([near_middle $x $y] || ![string match d2d_stack_${stack_pieces}x* $size])} {
                    set name $size
                    break
                }
            }
            if {$name eq ""} {
                incr missed
                continue
            }
            if {[info exists done($net,$x,$y)]} {
                continue
            }
            set done($net,$x,$y) 1
            if {[string match d2d_stack_${stack_pieces}x* $name]} {
                incr full
            }
            foreach pair {56 67 78} {
                odb::dbSBox_create $swire [$block findVia ${name}_$pair] $x $y STRIPE
            }
            incr placed
        }
    }
    puts "stacks: $net $placed placed, $full of them full, $missed crossings too short"
}
