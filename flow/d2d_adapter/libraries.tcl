proc corner_libs {corner} {
    set libs {}
    foreach flavour {R L} {
        foreach group [list INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
                           OA_${flavour}VT_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
                           SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    return $libs
}

# the corners that D2D_CORNERS names, the slow one alone by default
set corners [expr {[info exists ::env(D2D_CORNERS)] ? $::env(D2D_CORNERS) : "slow"}]
set corner_files [dict create slow [concat [corner_libs SS] [list $::env(D2D_PARTITION_LIB)]] \
    fast [concat [corner_libs FF] [list $::env(D2D_PARTITION_FAST_LIB)]]]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [dict get $corner_files $corners] {
        read_liberty $lib
    }
}
