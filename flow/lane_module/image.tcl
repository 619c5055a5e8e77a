foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_IN).def

# cells, SRAMs and the metal layers that IMAGE_LAYERS names
set options {}
foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $::env(IMAGE_LAYERS)} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width 480 {*}$options -display_option {Misc/Instances/Names false} $::env(IMAGE)
