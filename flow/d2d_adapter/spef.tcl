source [file join [file dirname [info script]] settings.tcl]
read_db $results/final.odb
source $flow_dir/libraries.tcl

# the kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
