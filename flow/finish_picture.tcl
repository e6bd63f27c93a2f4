# Picture of the finished layout, with its routing, for the README

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# The rails and cell shapes would hide the routing at this size
set options {}
foreach layer {M1 V1 M8 M9 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
