# Slow-corner views of the cells and SRAMs

if {[llength [[ord::get_db] getLibs]] == 0} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform_dir/lef/$sram.lef
  }
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# The SRAMs have a typical view only, derated by the constraints
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}
