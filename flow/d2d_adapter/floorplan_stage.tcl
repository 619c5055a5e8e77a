source [file join [file dirname [info script]] settings.tcl]
suppress_message PPL 70

foreach step {floorplan scan pins regions mesh taps pdn bumps} {
    puts "== $step"
    source $flow_dir/$step.tcl
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
