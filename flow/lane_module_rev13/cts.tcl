source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M4-M5

# SRAM clock pins
# the tree builder would put the SRAMs on a tree of their own, clocked apart
# from the registers, so their pins are taken off and hung on the register tree after it
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    lappend srams $inst
    [$inst findITerm clk] disconnect
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# stream input bank
# The registers that take st_tx_data and ctl_frame from their ports get a tree of their own, clocked about
# 20 ps ahead of the other core_clk registers at SS. Their inputs, whose minimum delay counts from the mean
# arrival, then need little hold padding, and their setup from the port and into the crossbar has room for it.
set bank {}
foreach term [$block getBTerms] {
    if {![regexp {^(st_tx_data|ctl_frame)\[} [$term getName]]} continue
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set bank [$inst getName] $inst
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}

# trees
# SLVT buffers keep fwd_clk near its 100 ps, and the skew bound keeps the port
# registers within 30 ps of the mean
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL {*}[tree_bound_options 40] -apply_ndr none

# the bank's own tree, from a root buffer on the clock port beside the register tree's root
set core_net [$block findNet core_clk]
set pin_box [[lindex [$core_net getBTerms] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 2160}]
set bank_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_bank_root]
set bank_net [odb::dbNet_create $block clock_bank]
$bank_net setSigType CLOCK
[$bank_root findITerm A] connect $core_net
[$bank_root findITerm Y] connect $bank_net
$bank_root setLocation $root_x $root_y
$bank_root setPlacementStatus PLACED
dict for {name inst} $bank {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $bank_net
}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
    }
}
clock_tree_synthesis -clk_nets clock_bank -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    {*}[tree_bound_options 40] -apply_ndr none


# each SRAM gets a copy of the leaf buffer nearest its clock pin, driven from
# the same net, so that it is clocked with the registers around it
foreach sram $srams {
    set pin_box [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach register [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] isBlock]} continue
        set driver_inst [driver [[$inst findITerm CLK] getNet]]
        if {$driver_inst eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} continue
        lassign [$driver_inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $driver_inst
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf buffer found for [$sram getName]"
    }
    set copy [odb::dbInst_create $block [$nearest getMaster] "clock_buffer_[$sram getName]"]
    [$copy findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "clock_[$sram getName]"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    $copy setLocation [expr {$pin_x + ($pin_x > [[$block getCoreArea] xCenter] ? -2000 : 1000)}] $pin_y
    $copy setPlacementStatus PLACED
    puts "cts: [$sram getName] clocked by [$copy getName], a copy of [$nearest getName]"
}

# bank offset
# The bank's tree is shorter than the register tree, so delay buffers go ahead of its root, one at a time, of
# the kind that brings it nearest to 20 ps ahead of the registers' mean at SS.
set bank_lead 20
set_propagated_clock [all_clocks]

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "cts: no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc bank_lead {} {
    estimate_parasitics -placement
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set side [dict exists $::bank [[sta::sta_to_db_inst $cell] getName]]
        lset sums $side [expr {[lindex $sums $side] + [latency $pin]}]
        lset counts $side [expr {[lindex $counts $side] + 1}]
    }
    expr {[lindex $sums 0] / [lindex $counts 0] - [lindex $sums 1] / [lindex $counts 1]}
}

proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set lead [bank_lead]
set added 0
while {$lead > $bank_lead + 4 && $added < 12} {
    set place [list [ord::dbu_to_microns [expr {$root_x + 2000}]] [ord::dbu_to_microns $root_y]]
    set best {}
    foreach cell {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
        set trial [insert_buffer -load_pins [list [get_pins clock_bank_root/A]] -buffer_cell $cell -location $place \
            -buffer_name clock_bank_trial -net_name clock_bank_trial_net]
        set next [bank_lead]
        take_out [sta::sta_to_db_inst $trial]
        if {![llength $best] || abs($next - $bank_lead) < abs([lindex $best 1] - $bank_lead)} {
            set best [list $cell $next]
        }
    }
    insert_buffer -load_pins [list [get_pins clock_bank_root/A]] -buffer_cell [lindex $best 0] -location $place \
        -buffer_name clock_bank_delay -net_name clock_bank_delay_net
    incr added
    set lead [bank_lead]
    puts [format "cts: bank delayed by %d buffers, %.1f ps ahead of the registers" $added $lead]
}
puts [format "cts: stream input bank %.1f ps ahead of the registers' mean at SS" $lead]
if {$lead < 0 || $lead > 30} {
    error [format "cts: the stream input bank stays %.1f ps from the registers' mean" $lead]
}

global_connect
detailed_placement
check_placement

source [file join [file dirname [info script]] save.tcl]
