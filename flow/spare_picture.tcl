# Picture of release 3.1's layout with the spare islands marked, drawn from its DEF

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Cells only, without the routing, over the die alone, at 0.1 um a pixel; scripts/spare_picture.py
# marks the islands on it
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set um [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.1 -area [list [expr {[$die xMin] / double($um)}] [expr {[$die yMin] / double($um)}] \
  [expr {[$die xMax] / double($um)}] [expr {[$die yMax] / double($um)}]] {*}$options $::env(PICTURE_PNG)
