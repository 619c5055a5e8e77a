source flow/lane_module/session.tcl

extract_parasitics {*}[extraction_options] -ext_model_file $platform/rcx_patterns.rules
source eco/report.tcl
eco_report $::env(ECO_LABEL) $stage_out
