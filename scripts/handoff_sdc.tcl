foreach name {SDC_ROLE SDC_CORNER SDC_LEFS SDC_LIBS SDC_DEF SDC_SPEF SDC_FILE SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff sdc: $name is not set"
    }
}
set role $::env(SDC_ROLE)
set corner $::env(SDC_CORNER)
set out $::env(SDC_OUT)
set side [dict get {slow max fast min} $corner]

foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_def $::env(SDC_DEF)

# sign-off's parasitics, read before the constraints, whose port budgets are
# measured from the clock arrivals behind the tree as they are read
read_spef $::env(SDC_SPEF)

# constraints
# The project's constraints are read as in sign-off and written back flat,
# with the registers that they chose as reference pins and those pins' clock
# arrivals. The hand-off SDC is read with nothing else loaded.
if {$role eq "resolve"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp -digits 6 $out.sdc
    set handle [open $out.sdc]
    set text [read $handle]
    close $handle
    set arrivals [open $out.refs w]
    foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $name -> pin_name
        set pin [get_pins $pin_name]
        puts $arrivals [format "%s\t%s\t%s" $pin_name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    close $arrivals
} elseif {$role eq "check"} {
    if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
        error "handoff sdc: the port budget procedures are loaded before the hand-off SDC"
    }
    read_sdc $::env(SDC_FILE)
} else {
    error "handoff sdc: SDC_ROLE is resolve or check, not $role"
}

# figures
# Setup at the slow corner and hold at the fast one, in total and for each
# check and clock, so that a clock that is lost shows even where the worst
# path lies elsewhere.
set wns [format %.6f [worst_slack -$side]]
set tns [format %.6f [total_negative_slack -$side]]
set figures [open $out.figures w]
puts $figures [format "all\t-\t%s\t%s" $wns $tns]
set groups {}
foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30] {
    set clock [$end target_clk]
    set group "[$end check_role] [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]"
    set slack [sta::time_sta_ui [$end slack]]
    dict lappend groups $group $slack
}
foreach group [lsort [dict keys $groups]] {
    set slacks [dict get $groups $group]
    set negative [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
    puts $figures [format "%s\t%d\t%.6f\t%.6f" $group [llength $slacks] [tcl::mathfunc::min {*}$slacks] $negative]
}
close $figures
puts "handoff sdc: $role [file tail $::env(SDC_FILE)] at $corner, worst slack $side $wns, tns $tns, [dict size $groups] groups"
