# Slow and fast views of the cells and SRAMs, for the stages from the clock trees on

define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The kit has a second, later view of SIMPLE RVT at FF. The first is taken, being of the same
      # issue as the other groups.
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }

  # The SRAMs have a typical view only, which serves both corners under the derates of the constraints
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
  }
}
