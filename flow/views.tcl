# Hand-off views of cygnus_demod from the ECO round's database
#
# One session for each corner (VIEW_CORNER = slow or fast), with only that corner's cells loaded, so
# that each timing view carries its own corner's delays. The timing view is written from the
# functional constraints without the input driving cell, since the integrating level drives the
# ports with its own cells. The slow session also writes the abstract and the netlist.

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set out $build_dir/views
file mkdir $out

set_thread_count $thread_count
read_db $build_dir/eco/$design.odb
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The first of the kit's views of a group, as in the stage sessions
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
}
