source [file join [file dirname [info script]] settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(D2D_PARTITION_LEF)
read_def $results/final.def

# the kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
