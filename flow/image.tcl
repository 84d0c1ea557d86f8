# Picture of a layout, without the power grid
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# Congestion markers of the global route, where a report is given
if {[info exists ::env(MARKERS)] && $::env(MARKERS) ne ""} {
    gui::load_drc $::env(MARKERS)
}

set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}

save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE)
