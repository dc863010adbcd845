set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and signal routing, without the supply grid, at about 1000 pixels across the die
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
