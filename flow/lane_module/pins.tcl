source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M5 tracks lie at 0.012 + 0.048 n um
proc track {x} {
    return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# places ports in the given order, evenly between two x positions, on one edge
proc place_row {ports y from to} {
    set count [llength $ports]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set x [track [expr {$from + ($index + 0.5) * $pitch}]]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

suppress_message PPL 70

set edge_gap 1.728
set centre [expr {$die_width / 2.0}]

# south edge
# physical lanes in PHY order from the west, each lane's transmit bits beside its
# receive bits, then the control tracks, and fwd_clk at the centre of the edge
set south {}
for {set lane 0} {$lane < 18} {incr lane} {
    set low [expr {16 * $lane}]
    set high [expr {$low + 15}]
    lappend south {*}[bits phy_tx_data $low $high] {*}[bits phy_rx_data $low $high]
}
for {set track 0} {$track < 2} {incr track} {
    set low [expr {2 * $track}]
    set high [expr {$low + 1}]
    lappend south {*}[bits phy_tx_ctl $low $high] {*}[bits phy_rx_ctl $low $high]
}
set half [expr {[llength $south] / 2}]
set span [expr {($die_width - 2 * $edge_gap) / ([llength $south] + 1)}]
place_row [lrange $south 0 [expr {$half - 1}]] 0 $edge_gap [expr {$centre - $span / 2}]
place_row [lrange $south $half end] 0 [expr {$centre + $span / 2}] [expr {$die_width - $edge_gap}]
place_pin -pin_name fwd_clk -layer M5 -location [list [track $centre] 0] -force_to_die_boundary

# north edge
# stream bits in order from the west, transmit beside receive, around the
# configuration, control, status and test ports, and core_clk at the centre
set stream_west {}
set stream_east {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit < 128} {
        lappend stream_west "st_tx_data\[$bit\]" "st_rx_data\[$bit\]"
    } else {
        lappend stream_east "st_tx_data\[$bit\]" "st_rx_data\[$bit\]"
    }
}
set control_west [list st_tx_valid st_rx_valid core_rst_n {*}[bits cfg_addr 0 10] cfg_valid cfg_write \
    {*}[bits cfg_wdata 0 31] scan_en {*}[bits scan_in 0 5]]
set control_east [list {*}[bits scan_out 0 5] {*}[bits cfg_rdata 0 31] cfg_ack ctl_train ctl_slot_zero \
    {*}[bits ctl_frame 0 15] sts_trained sts_failed sts_training]
set west [concat $stream_west $control_west]
set east [concat $control_east $stream_east]
set span [expr {($die_width - 2 * $edge_gap) / ([llength $west] + [llength $east] + 1)}]
place_row $west $die_height $edge_gap [expr {$centre - $span / 2}]
place_row $east $die_height [expr {$centre + $span / 2}] [expr {$die_width - $edge_gap}]
place_pin -pin_name core_clk -layer M5 -location [list [track $centre] $die_height] -force_to_die_boundary

# every port has a pin
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$term getName] has no place"
    }
}

source [file join [file dirname [info script]] save.tcl]
