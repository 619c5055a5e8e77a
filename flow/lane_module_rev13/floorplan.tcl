source [file join [file dirname [info script]] libraries.tcl]
set stage_out $::env(STAGE_OUT)

read_verilog $::env(NETLIST)
link_design lane_module
source [file join [file dirname [info script]] constraints.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area after the scan swap
# flops are sized as their scan twins, since they are swapped right after this
# stage, and each scan input has a tie cell until the chains are stitched
set tie [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_area [expr {[$tie getWidth] * [$tie getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set sram_tx {}
set sram_rx {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] eq "fakeram_256x64"} {
            if {[string match *tx* [$inst getName]]} {
                lappend sram_tx $inst
            } elseif {[string match *rx* [$inst getName]]} {
                lappend sram_rx $inst
            }
        }
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set master [$db findMaster SDF${edge}x${drive}_$suffix]
        set cell_area [expr {$cell_area + $tie_area}]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $sram_tx] != 2 || [llength $sram_rx] != 2} {
    error "floorplan: expected two transmit and two receive SRAMs, found [llength $sram_tx] and [llength $sram_rx]"
}
set sram_tx [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_tx]
set sram_rx [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_rx]

# outline
# revision 1.2's outline, so that the top sees the same abstract
set margin 1.08
set step_y 2.16
set die_width 79.488
set die_height 159.840
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# SRAM columns
# the columns are centred on the outline, which puts them at y = 38 to 122 um of 160 um,
# and the lower origins on 2.16 um so that the M4 pins meet the M4 tracks
set sram_height [expr {[[[lindex $sram_tx 0] getMaster] getHeight] / double($dbu)}]
set sram_width [expr {[[[lindex $sram_tx 0] getMaster] getWidth] / double($dbu)}]
# the upper SRAM of a column stands five M4 tracks above the lower one, because
# its lowest pin can't be reached without a spacing fault against an abutting SRAM
set column_gap 0.24
set column_bottom [expr {round(($die_height / 2.0 - $sram_height - $column_gap / 2) / $step_y) * $step_y}]
set east_x [expr {floor(($die_width - $margin - $sram_width) / 0.054) * 0.054}]
foreach tx $sram_tx rx $sram_rx row {0 1} {
    set y [expr {$column_bottom + $row * ($sram_height + $column_gap)}]
    place_macro -macro_name [$tx getName] -location [list $margin $y] -orientation MY -exact
    place_macro -macro_name [$rx getName] -location [list $east_x $y] -orientation R0 -exact
}
foreach inst [concat $sram_tx $sram_rx] {
    $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] save.tcl]
