set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# Every plain flop is made anew as the scan flop of the same drive under its own name, because swapMaster refuses
# a master with more pins. Scan input and enable stay open until the chains are stitched after the first
# placement: two nets of 7,000 pins each pulled the mesh registers and their port buffers to the ends of their
# channels and columns in the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $name"
    }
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
    incr swapped
}

# the reset synchronisers clear asynchronously, which no scan flop can, so they stay out of the chains
set unscanned 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $name]} {
        incr unscanned
    } elseif {[string match DFF* $name]} {
        error "scan: [$inst getName] ($name) has no scan twin"
    }
}
puts "scan: $swapped flops swapped, $unscanned with asynchronous clear left out"
