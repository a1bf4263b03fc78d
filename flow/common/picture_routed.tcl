# Picture of a routed level, from its DEF: signal and clock wiring shown, fill and the supply grid hidden

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_PNG)
