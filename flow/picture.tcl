# Picture of a saved stage, drawn from its DEF, cells only. PICTURE_RESOLUTION sets the um per pixel
# (0.2 by default), and PICTURE_DIE=1 draws the die alone, with no margin, so that a script can
# mark places on it by their coordinates; PICTURE_AREA (x0 y0 x1 y1 in um) draws that window instead.

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
set area {}
if {[info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE)} {
  set die [[ord::get_db_block] getDieArea]
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set area [list -area [list [expr {[$die xMin] / $um}] [expr {[$die yMin] / $um}] \
    [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]]]
}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $resolution {*}$area {*}$options $::env(PICTURE_PNG)
