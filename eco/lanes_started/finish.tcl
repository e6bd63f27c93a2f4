# Release 3.2's checks after routing, timing on extracted wires, and its database

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from metal_route
set stage_to metal
source flow/stage.tcl

check_antennas -report_file $out/antenna.rpt
check_placement

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/timing_report.tcl
report_timing_summary $out/timing.rpt

# Worst register-to-register paths through the change
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -through [get_pins {spare_reg*/*}] -group_path_count 5 \
      -fields {slew cap} >> $out/change_paths.rpt
  }
}

save_stage 1_metal
file copy -force $out/1_metal.odb $out/$design.odb
file copy -force $out/1_metal.def $out/$design.def
