set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# bump array
# 40 um pitch centred on the block, VDD and VSS in a checkerboard, so each rail has one bump per 3,200 um2
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# feed points
# Each bump feeds the M9 straps under its pad. The source file of the drop analysis takes the pad as a square,
# and the sign-off sources list a point on every M9 strap of the net under the pad, at the pad's centre line.
set m9 [[ord::get_db_tech] findLayer M9]
set sources [open $results/bumps.csv w]
set points [open $results/power_sources.toml w]
puts $points "# made by flow/d2d_adapter/bumps.tcl"
foreach net {VDD VSS} {
    set bump_file($net) [open $results/bumps_$net.vsrc w]
    set m9_straps($net) {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
                lappend m9_straps($net) [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
            }
        }
    }
    set feed_points($net) {}
}
puts $sources "net,x,y"
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $i * $bump_pitch}]
        set y [expr {$y0 + $j * $bump_pitch}]
        puts $sources "$net,$x,$y"
        set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
        puts $bump_file($net) "$x,$y,$pad_size,$volts"
        set under 0
        foreach strap [lsort -unique $m9_straps($net)] {
            lassign $strap x1 x2
            set centre [expr {($x1 + $x2) / 2}]
            if {abs($centre - $x) <= $pad_size / 2 - ($x2 - $x1) / 2} {
                lappend feed_points($net) [format {["M9", %.3f, %.3f]} $centre $y]
                incr under
            }
        }
        if {$under == 0} {
            error "no $net strap on M9 under the bump at ($x, $y)"
        }
    }
}
foreach net {VDD VSS} {
    close $bump_file($net)
    puts $points "sources.$net = \[[join $feed_points($net) {, }]\]"
}
close $sources
close $points
puts "bumps: $columns x $rows at $bump_pitch um from ([format %.3f $x0], [format %.3f $y0]), feed points VDD [llength $feed_points(VDD)], VSS [llength $feed_points(VSS)]"
