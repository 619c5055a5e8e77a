# Timing across the hierarchy: the top's netlist with the partition's netlist under each of its eight instances,
# every net annotated from its own level's extraction, in one mode at one corner. Settings come from the
# environment: FLAT_MODE (func or shift), FLAT_CORNER (slow or fast), FLAT_SDC (that mode's constraints),
# FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITION_NETLIST, FLAT_PARTITION_SPEF, FLAT_LEFS and
# FLAT_REPORT.

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
    if {![file readable $::env($name)]} {
        error "flat timing: $name $::env($name) can't be read"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# netlists
# the partition's netlist comes first, so that the top's instances link to it and not to a timing view
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design d2d_adapter
foreach inst $instances {
    set cell [get_cells -quiet $inst]
    if {![llength $cell] || [get_property $cell ref_name] ne "lane_module" || [get_property $cell is_hierarchical] != 1} {
        error "flat timing: $inst is not a hierarchical instance of the partition's netlist"
    }
}

# parasitics, each level from its own extraction
read_spef $::env(FLAT_TOP_SPEF)
foreach inst $instances {
    read_spef -path $inst $::env(FLAT_PARTITION_SPEF)
}

# constraints
# Clocks are propagated through both levels. The port budgets count from the mean arrival at all core_clk
# registers, the partitions' included, and the forwarded clock crossings inside the partitions are bounded by
# the block of the top's constraints that sees their cells.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
foreach inst $instances {
    read_spef -path $inst $::env(FLAT_PARTITION_SPEF)
}

# every driver with a load must carry parasitics, or the numbers below would be partly guessed
# A driver whose net has no load, such as an unused carry output of a full adder, has no wire to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "flat timing: can't read the annotation report:\n$annotation"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "flat timing: can't find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "flat timing: [llength $missing] drivers have loads and no parasitics, such as [lrange $missing 0 4]"
}
puts "flat timing: $count drivers without parasitics, all of them without loads"

# report
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-5s %-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f ps" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
close $report
report_checks -path_delay max -group_path_count 3 > [file rootname $::env(FLAT_REPORT)]_setup.rpt
report_checks -path_delay min -group_path_count 3 > [file rootname $::env(FLAT_REPORT)]_hold.rpt
puts [format "flat %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
