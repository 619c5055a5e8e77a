# latency of a pin, midway between its early and late rising arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clocks: no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion delay of the partition's clock pin from its timing view, at the slew that the pin sees
proc view_insertion {clock slew} {
    set file [open $::env(D2D_PARTITION_LIB)]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "    pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        error "clocks: no pin $clock in $::env(D2D_PARTITION_LIB)"
    }
    set body [string range $text $start $end]
    if {![regexp {max_clock_tree_path\s*;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $body -> template values]} {
        error "clocks: $clock has no max_clock_tree_path rise table in the partition's view"
    }
    if {![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "clocks: no index for $template in the partition's view"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {$slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
        }
    }
    lindex $values end
}
