set block [ord::get_db_block]

proc channel_box {number} {
    set x2 [expr {$::partition_x0 + $number * $::partition_pitch}]
    list [expr {$x2 - $::channel}] $::partition_y0 $x2 [expr {$::partition_y0 + $::height}]
}

proc mesh_register {registers what} {
    set registers [lsearch -all -inline -glob [lmap inst $registers {$inst getName}] u_mesh*]
    if {[llength $registers] != 1} {
        error "$what reaches [llength $registers] registers under u_mesh"
    }
    [ord::get_db_block] findInst [lindex $registers 0]
}

# mesh registers
# Both stages of each bit are found from its input port. The first eastward and the second westward stage stand
# in channel 2, the other two in channel 6, so the link is cut into segments of about 190, 370 and 190 um.
set channel_2 {}
set channel_6 {}
set long_segments {}
for {set bit 0} {$bit < 512} {incr bit} {
    foreach {direction near far} {e channel_2 channel_6 w channel_6 channel_2} {
        set port [$block findBTerm "mesh_${direction}_in\[$bit\]"]
        set first [mesh_register [downstream_registers [$port getNet]] [$port getName]]
        set second [mesh_register [downstream_registers [output_net $first]] [$first getName]]
        set out [expr {$direction eq "e" ? "mesh_e_out" : "mesh_w_out"}]
        if {[upstream_register [[$block findBTerm "$out\[$bit\]"] getNet]] ne $second} {
            error "$out\[$bit\] is not driven by [$second getName]"
        }
        lappend $near $first
        lappend $far $second
        lappend long_segments [list $direction $bit $first $second]
    }
}
set mesh_count 0
foreach inst [$block getInsts] {
    if {[string match u_mesh* [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr mesh_count
    }
}
if {$mesh_count != [llength $channel_2] + [llength $channel_6]} {
    error "$mesh_count registers under u_mesh, [expr {[llength $channel_2] + [llength $channel_6]}] of them on the link"
}
foreach list {channel_2 channel_6} {
    foreach register [set $list] {
        lappend $list {*}[output_repeaters $register]
    }
}
placement_region mesh_channel_2 [channel_box 2] $channel_2
placement_region mesh_channel_6 [channel_box 6] $channel_6

# mesh register places
# Each register stands level with its bit's pins, the eastward stages in the west half of the channel and the
# westward ones in the east half, and is held there through global placement. Left to the placer, the registers
# of each channel and their port buffers gathered in two heaps at its ends, and the middle stayed empty.
proc bit_y {bit direction} {
    lassign [channel_box 2] x1 y1 x2 y2
    expr {$y1 + ($bit + ($direction eq "e" ? 0.25 : 0.75)) * ($y2 - $y1) / 512.0}
}
foreach segment $long_segments {
    lassign $segment direction bit first second
    foreach {register number} [list $first [expr {$direction eq "e" ? 2 : 6}] $second [expr {$direction eq "e" ? 6 : 2}]] {
        lassign [channel_box $number] x1 y1 x2 y2
        set x [expr {$direction eq "e" ? $x1 + 0.5 : ($x1 + $x2) / 2 + 0.5}]
        $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [bit_y $bit $direction]]
        $register setPlacementStatus FIRM
        # The register's output inverters are held beside it as well. Left free, they drift toward the channel's
        # ends, and the repair buffers of the long run follow them into the bands and climb back on M7.
        set offset 2.0
        foreach repeater [output_repeaters $register] {
            $repeater setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu [bit_y $bit $direction]]
            $repeater setPlacementStatus FIRM
            set offset [expr {$offset + 1.0}]
        }
    }
}

# mesh repeaters
# A 370 um run of M6 is about 65 fF, more than a register may drive, so each bit gets a buffer in channel 4 right
# in front of its second register. They are inserted here, ahead of placement, and kept from later repair.
set repeater_master [[ord::get_db] findMaster $repeater_cell]
foreach mterm [$repeater_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
        set repeater_in [$mterm getName]
    } else {
        set repeater_out [$mterm getName]
    }
}
lassign [channel_box 4] x1 y1 x2 y2
set repeaters {}
foreach segment $long_segments {
    lassign $segment direction bit first second
    set load NULL
    foreach iterm [$second getITerms] {
        if {[$iterm isInputSignal] && [upstream_register [$iterm getNet]] eq $first} {
            set load $iterm
        }
    }
    if {$load eq "NULL"} {
        error "no input of [$second getName] is fed from [$first getName]"
    }
    set name "mesh_repeater_${direction}_$bit"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    # the net takes its own name, since a Verilog netlist can't give a cell and a net one name
    set net [odb::dbNet_create $block ${name}_out]
    set feed [$load getNet]
    $load disconnect
    $load connect $net
    [$repeater findITerm $repeater_in] connect $feed
    [$repeater findITerm $repeater_out] connect $net
    $repeater setLocation [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]] [ord::microns_to_dbu [bit_y $bit $direction]]
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
    lappend repeaters $repeater
}
placement_region mesh_channel_4 [channel_box 4] $repeaters
