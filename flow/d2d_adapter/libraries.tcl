set corner_libs {}
foreach flavour {R L} {
    foreach group {INVBUF_${flavour}VT_SS_nldm_220122.lib.gz AO_${flavour}VT_SS_nldm_211120.lib.gz
                   OA_${flavour}VT_SS_nldm_211120.lib.gz SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
                   SEQ_${flavour}VT_SS_nldm_220123.lib} {
        lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_liberty $::env(D2D_PARTITION_LIB)
