source [file join [file dirname [info script]] session.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# every plain flop becomes the scan flop of the same drive, which stores the
# same polarity, with its enable on scan_en and its scan input tied low until
# the chains are stitched after the first placement
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} continue
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $name"
    }
    # the scan twin has two more pins, which swapMaster refuses, so the flop is
    # made anew under its own name and joined to the same nets
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
}

# the flops of the reset synchronisers clear asynchronously, which no scan flop
# can, and stay out of the chains; any other plain flop left is an error
set unscanned 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $name]} {
        incr unscanned
    } elseif {[string match DFF* $name]} {
        error "scan: [$inst getName] ($name) has no scan twin"
    }
}
global_connect
puts "scan: $swapped flops swapped, $unscanned with asynchronous clear left out"

source [file join [file dirname [info script]] save.tcl]
