source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# fill
# every gap of the rows gets a filler, and the taps stay where they are
# fillers come in each Vt, since a gap takes the implant of its neighbours
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "fill: rows %.1f um2, cells with taps and fill %.1f um2" \
    [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]

source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_out.v
