proc violators {check} {
    with_output_to_variable text { report_check_types $check -violators }
    regexp -all {VIOLATED} $text
}

proc eco_report {label path} {
    set line [format "eco timing: %s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps slew %d cap %d" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        [violators -max_slew] [violators -max_capacitance]]
    puts $line
    set file [open $path.txt w]
    puts $file $line
    close $file
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $path.txt
    report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $path.txt
}
