source $flow_dir/trace.tcl
set block [ord::get_db_block]

# port buffers
# every port that switches gets its own buffer, which the regions below keep in the bands and end columns
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

set band_bottom [expr {$partition_y0 + $height}]
set column_top [expr {$partition_y0 + $height}]

# stream pipeline and PHY port buffers, band by band above and below each module
# T0 and R4 go with the inverters on their outputs, which would otherwise be placed outside every band
foreach index [lsort -integer [array names partition]] {
    set inst $partition($index)
    set x1 [expr {$partition_x0 + $index * $partition_pitch}]
    set x2 [expr {$x1 + $width}]
    set stream {}
    set phy {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match st_tx_* $pin]} {
            set register [upstream_register [$iterm getNet]]
            if {$register eq "NULL"} {
                error "[$inst getName]/$pin is not driven by a register"
            }
            lappend stream $register
        } elseif {[string match st_rx_* $pin]} {
            set registers [downstream_registers [$iterm getNet]]
            if {![llength $registers]} {
                error "[$inst getName]/$pin reaches no register"
            }
            lappend stream {*}$registers
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp "^st_\[a-z_\]+${index}(\\\[|\$)" $name]} {
            lappend stream {*}[port_buffers $bterm]
        } elseif {[regexp "^(phy_\[a-z_\]+|fwd_clk)${index}(\\\[|\$)" $name]} {
            lappend phy {*}[port_buffers $bterm]
        }
    }
    foreach register [lsort -unique $stream] {
        if {[[$register getMaster] isSequential]} {
            lappend stream {*}[output_repeaters $register]
        }
    }
    placement_region north_band_$index [list $x1 $band_bottom $x2 $die_top] [lsort -unique $stream]
    placement_region south_band_$index [list $x1 0 $x2 $partition_y0] [lsort -unique $phy]
}

# mesh port buffers in the end columns
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match mesh_e_in* $name] || [string match mesh_w_out* $name]} {
        lappend west {*}[port_buffers $bterm]
    } elseif {[string match mesh_w_in* $name] || [string match mesh_e_out* $name]} {
        lappend east {*}[port_buffers $bterm]
    }
}
placement_region west_column [list 0 $partition_y0 $end_column $column_top] $west
placement_region east_column [list [expr {$die_right - $end_column}] $partition_y0 $die_right $column_top] $east

# register port
# the reg_clk logic and its port buffers stay at the west end of the north band, next to the register port pins
set register_port {}
foreach cell [all_registers -cells -clock reg_clk] {
    lappend register_port [$block findInst [get_full_name $cell]]
}
foreach bterm [$block getBTerms] {
    if {[string match reg_* [$bterm getName]]} {
        lappend register_port {*}[port_buffers $bterm]
    }
}
placement_region register_port [list 0 $band_bottom $partition_x0 $die_top] [lsort -unique $register_port]
