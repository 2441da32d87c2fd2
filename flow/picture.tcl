# Picture of a layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, keep-outs and pins, without the power grid. The window
# exists only once the viewer runs, so the picture is taken inside it.
set picture [list gui::fit \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    [list save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)]]
gui::show [join $picture "; "] false
