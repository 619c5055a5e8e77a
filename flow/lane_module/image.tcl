foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_IN).def

# cells, SRAMs, M5 straps and pins, without the rails and the lower layers
save_image -width 480 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
