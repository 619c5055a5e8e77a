# settings come from the environment, so that every level uses this script
foreach name {SYNTH_TOP SYNTH_FILELIST SYNTH_LIBS SYNTH_SDC SYNTH_NETLIST SYNTH_REPORTS} {
    if {![info exists env($name)] || $env($name) eq ""} { error "synth.tcl: $name is not set" }
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 4]

# libraries
# the first library sets the units, so a macro's Liberty, often in ns and pF, comes last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set dont_use [setting SYNTH_DONT_USE]
if {[llength $dont_use]} {
    set_dont_use $dont_use
}

# sources
# the file list holds one path a line, relative to the current folder, and +incdir+ lines
set sources {}
set includes {}
set list [open [setting SYNTH_FILELIST]]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes $folder
    } elseif {[string match -* $line] || [string match +* $line]} {
        error "synth.tcl: file list option not handled: $line"
    } else {
        lappend sources $line
    }
}
close $list
set options [list -top [setting SYNTH_TOP]]
foreach folder $includes {
    lappend options -include $folder
}
foreach parameter [setting SYNTH_PARAMS] {
    lappend options -parameter $parameter
}
read_rtl {*}$options $sources

# registers
# registers keep their names and stored values, and constant or equal ones stay,
# because the sign-off RTL check pairs registers by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
    file delete -force $stages
    synthesize -stages $stages
} else {
    synthesize
}

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 4 > $reports/paths.txt
write_netlist [setting SYNTH_NETLIST]
