# Hand-off views of cygnus_demod from the ECO round's database (or from the stage that VIEW_STAGE
# names, written to the folder that VIEW_DIR names under the build folder)
#
# One session for each view (VIEW_TASK): "slow" and "fast" write the timing view of that corner with
# only its cells loaded, so that each view carries its own corner's delays; "func" and "shift" write
# the constraints of that mode as the sign-off reads them. Timing views leave the input driving cell
# out, since the integrating level drives the ports with its own cells. The slow session also writes
# the abstract, the netlist and the extracted parasitics.

source flow/settings.tcl
set task $::env(VIEW_TASK)
set corner [expr {$task eq "fast" ? "fast" : "slow"}]
set process [dict get {slow SS fast FF} $corner]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
set out $build_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
file mkdir $out

set_thread_count $thread_count
read_db $build_dir/$view_stage/$design.odb
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The first of the kit's views of a group, as in the stage sessions
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# Constraints of one mode, or the timing view of one corner
set ::clock_tree_built 1
if {$task in {func shift}} {
  read_sdc constraints/$task.sdc
  write_sdc $out/${design}_$task.sdc
} else {
  set ::timing_view 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib

  if {$corner eq "slow"} {
    write_spef $out/$design.spef
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
  }
}
