# Session of a stage from the clock trees on: the last stage's database at both corners, the
# constraints and the wire values. The stage sets stage_from and stage_to first.

set_thread_count $thread_count
read_db $build_dir/$stage_from/$design.odb
source flow/corners.tcl
read_sdc $sdc_file
source flow/scan_hold.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build_dir/$stage_to
file mkdir $out

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}
