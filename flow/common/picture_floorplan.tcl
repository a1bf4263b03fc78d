# Picture of a placed level over exactly its die: blocks, macros and fences, without cells or wires

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
save_image -width $::env(PICTURE_WIDTH) -area [list 0 0 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
