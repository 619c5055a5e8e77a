set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]

foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> index
    set partition($index) $inst
}

# track of the vertical pin layer nearest to x
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $vertical_pin_layer] getPitchX]]
set track_offset [ord::dbu_to_microns [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $vertical_pin_layer]] getGridX] 0]]
proc on_track {x} {
    expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}
}

proc partition_pin_x {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# PHY and stream ports
# Each port lies straight above or below the partition pin that it serves, so PHY pins come out in the PHY's lane
# order with each lane's transmit and receive bits side by side, and fwd_clk<m> at the south centre of module m.
set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(st_tx_valid|st_tx_data|st_rx_valid|st_rx_data|phy_tx_ctl|phy_tx_data|phy_rx_ctl|phy_rx_data|fwd_clk)(\d)(\[\d+\])?$} $name -> base index bit]} {
        continue
    }
    set x [on_track [partition_pin_x $partition($index) $base$bit]]
    set y [expr {[string match st_* $base] ? $die_top : 0}]
    place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x $y] -force_to_die_boundary
    dict set placed $name 1
}

# partition scan ports
# chain k of module m is top chain 9 + 6m + k, above the partition's own scan pin
for {set chain 9} {$chain < 57} {incr chain} {
    set index [expr {($chain - 9) / 6}]
    set k [expr {($chain - 9) % 6}]
    foreach direction {scan_in scan_out} {
        set x [on_track [partition_pin_x $partition($index) "$direction\[$k\]"]]
        place_pin -pin_name "$direction\[$chain\]" -layer $vertical_pin_layer -location [list $x $die_top] -force_to_die_boundary
        dict set placed "$direction\[$chain\]" 1
    }
}

# mesh link
# the eastward and westward bits of one index sit side by side on each end edge, spread over the partitions' height
set horizontal_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $horizontal_pin_layer] getPitchY]]
set mesh_step [expr {$height / 512.0}]
for {set bit 0} {$bit < 512} {incr bit} {
    set y [expr {$partition_y0 + ($bit + 0.25) * $mesh_step}]
    set y_pair [expr {$y + $mesh_step / 2}]
    place_pin -pin_name "mesh_e_in\[$bit\]" -layer $horizontal_pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "mesh_w_out\[$bit\]" -layer $horizontal_pin_layer -location [list 0 $y_pair] -force_to_die_boundary
    place_pin -pin_name "mesh_w_in\[$bit\]" -layer $horizontal_pin_layer -location [list $die_right $y] -force_to_die_boundary
    place_pin -pin_name "mesh_e_out\[$bit\]" -layer $horizontal_pin_layer -location [list $die_right $y_pair] -force_to_die_boundary
    foreach name [list "mesh_e_in\[$bit\]" "mesh_w_out\[$bit\]" "mesh_w_in\[$bit\]" "mesh_e_out\[$bit\]"] {
        dict set placed $name 1
    }
}

# register port
# north edge at the west end, over the west column
set x [on_track 1.0]
set register_ports {}
foreach bterm [$block getBTerms] {
    if {[string match reg_* [$bterm getName]]} {
        lappend register_ports [$bterm getName]
    }
}
foreach name [lsort -dictionary $register_ports] {
    place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x $die_top] -force_to_die_boundary
    dict set placed $name 1
    set x [on_track [expr {$x + $pin_step}]]
}
if {$x > $partition_x0} {
    error "register port pins run past the west column to x = $x"
}

# north centre
# core clock, reset, frame start, scan enable and the top's own chains, over channel 4 next to the clock root
set centre_ports {core_clk core_rst_n st_frame_start scan_en}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend centre_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [on_track [expr {$die_right / 2 - [llength $centre_ports] * $pin_step / 2}]]
foreach name $centre_ports {
    place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x $die_top] -force_to_die_boundary
    dict set placed $name 1
    set x [on_track [expr {$x + $pin_step}]]
}

# every port has its place
set missing {}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 9]"
}
puts "placed [dict size $placed] pins"
