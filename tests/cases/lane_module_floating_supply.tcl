# takes one receive SRAM's VDD pin off its net, which the placement stage must refuse
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *rx* [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(STAGE_OUT).odb
