# Picture of a placed level, from its DEF, with the supply grid and signal nets hidden

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/V1 false} \
    -display_option {Layers/V2 false} -display_option {Layers/V3 false} -display_option {Layers/V4 false} \
    -display_option {Misc/Instances/Pins false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
