# Picture of a layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
        [lmap name {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {string cat $platform/lef/$name.lef}]] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins without the power grid
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
