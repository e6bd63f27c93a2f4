# Layout database of $database, or a DEF with the kit's LEF views

source flow/settings.tcl

if {[file extension $database] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform_dir/lef/$sram.lef
  }
  read_def $database
} else {
  read_db $database
}
