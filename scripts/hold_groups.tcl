set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)
set signoff_timing $level/signoff/timing/$mode/$corner
set build_root [file dirname $level]

# libraries and layout as sign-off's own timing run read them
# The run's script names the build it ran in, which is mapped here onto the build that is read.
set file [open $signoff_timing/sta.tcl]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} {
    error "hold groups: no library list in $signoff_timing/sta.tcl"
}
suppress_message STA 1212
foreach lib $libs {
    if {![file exists $lib]} {
        regsub {^/work/[^/]+/build/} $lib $build_root/ lib
    }
    if {![file exists $lib]} {
        error "hold groups: library $lib not found"
    }
    read_liberty $lib
}
read_db $level/signoff/layout/final.odb
set spef $level/signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $signoff_timing/effective.sdc
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns -capacitance fF -resistance kohm

set block [ord::get_db_block]
proc is_hold {inst} {
    regexp {^hold\d+$} [$inst getName]
}

# buffers that pass a hold chain's signal on unchanged
proc is_passing {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] && ![[$inst getMaster] isBlock] && [regexp {^(input|output|load_slew|rebuffer|wire|split|max_length)\d+$} [$inst getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# where a net's signal ends, through hold and passing buffers
proc loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst] || [is_passing $inst]} {
            lappend found {*}[loads [output_net $inst]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# where a net's signal comes from, back through hold and passing buffers
proc source_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst] || [is_passing $inst]} {
            return [source_of [input_net $inst]]
        }
        return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return ""
}

# each hold buffer with its source and its ends
set table [open $out/hold_cells.tsv w]
puts $table "cell\tmaster\tsource\tends"
set end_pins {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set ends [lsort -unique [loads [output_net $inst]]]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] [source_of [input_net $inst]] [join $ends " "]] \t]
    foreach end $ends {
        dict set end_pins $end 1
    }
}
close $table
puts "hold groups: [dict size $end_pins] ends behind hold buffers"

# a logic end is followed to the timing ends behind it
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set timing_ends {}
set behind [open $out/behind_logic.tsv w]
dict for {name _} $end_pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "hold groups: no pin $name"
    }
    set cell [expr {[llength [get_ports -quiet $name]] ? "" : [get_cells -of_objects $pin]}]
    if {$cell eq "" || [dict exists $registers [get_full_name $cell]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set timing_ends [get_full_name $pin] $pin
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        puts $behind "$name\t[get_full_name $end]"
        dict set timing_ends [get_full_name $end] $end
    }
}
close $behind

# clock arrival at every register and macro clock pin, early and late
set table [open $out/clock_pins.tsv w]
puts $table "pin\tearly\tlate"
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
        puts $table [format "%s\t%.2f\t%.2f" [get_full_name $pin] [expr {$early * 1e3}] [expr {$late * 1e3}]]
    }
}
close $table

# hold on the paths that the SRAMs' read data launch, which an earlier SRAM clock would shorten
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
if {[llength $srams]} {
    set read_pins [get_pins -of_objects $srams -filter "direction == output"]
    report_checks -path_delay min -through $read_pins -group_path_count 3 -format end > $out/sram_reads.rpt
}

# worst hold path into each end, taken apart by hold_groups.py
report_checks -path_delay min -to [dict values $timing_ends] -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json -digits 4 > $out/hold_paths.json
puts "hold groups: [dict size $timing_ends] timed ends written"

# full reports of the ends that the grouping asks for, one file each
if {[info exists ::env(HOLD_REPORTS)] && [file exists $::env(HOLD_REPORTS)]} {
    foreach old [glob -nocomplain $out/report_*.rpt] {
        file delete $old
    }
    set file [open $::env(HOLD_REPORTS)]
    foreach line [split [read $file] \n] {
        lassign [split $line \t] group end
        if {$end eq ""} continue
        set pin [get_pins -quiet $end]
        if {![llength $pin]} {
            set pin [get_ports $end]
        }
        report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 4 >> $out/report_$group.rpt
    }
    close $file
}
