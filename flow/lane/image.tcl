set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# view without supply wires
set options {}
foreach option {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins"} {
    lappend options -display_option [list $option false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
