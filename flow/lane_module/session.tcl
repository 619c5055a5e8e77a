set platform $::env(PLATFORM_DIR)
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)

read_db $stage_in.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source [file join [file dirname [info script]] constraints.tcl]
