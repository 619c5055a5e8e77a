# moves the second transmit SRAM down onto the first, which the placement stage must refuse
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *tx* [$inst getName]]} {
        lappend rams $inst
    }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set first [[lindex $rams 0] getBBox]
set moved [lindex $rams 1]
$moved setPlacementStatus PLACED
$moved setLocation [$first xMin] [expr {[$first yMin] + 2160}]
$moved setPlacementStatus FIRM
write_db $::env(STAGE_OUT).odb
