write_db $stage_out.odb
write_def $stage_out.def
