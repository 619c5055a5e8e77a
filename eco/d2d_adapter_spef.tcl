set platform_dir $::env(ECO_PLATFORM)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(ECO_PARTITION_LEF)
read_def $::env(ECO_IN)

# the updated rules, which serve both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_OUT)
