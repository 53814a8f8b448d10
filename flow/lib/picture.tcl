# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
set slice_lef $::env(FLOW_SLICE_VIEWS)/fre_slice.lef
if {[file exists $slice_lef]} {
  read_lef $slice_lef
}
read_def $::env(FLOW_DEF)

# draw cells and macros without the power grid
save_image -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
puts "picture: $::env(FLOW_IMAGE)"
