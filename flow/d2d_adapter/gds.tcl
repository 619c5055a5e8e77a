source [file join [file dirname [info script]] settings.tcl]
read_db $results/final.odb

# the cells' layouts, and the routed partition's own layout for its eight instances
set layouts [list $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $::env(D2D_PARTITION_GDS)]
foreach layout $layouts {
    if {![file readable $layout]} {
        error "gds: $layout can't be read"
    }
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $layouts $results/final.gds
