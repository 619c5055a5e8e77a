source [file join [file dirname [info script]] settings.tcl]
read_db $results/routed.odb
set block [ord::get_db_block]

# fill
# every gap of the rows gets a filler of either flavour, and the taps stay where they are
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
