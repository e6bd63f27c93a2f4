# ECO round on the routed layout of cygnus_demod

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from finish
set stage_to eco
source flow/stage.tcl

# Timing before the round, on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/timing_report.tcl
report_timing_summary $out/timing_before.rpt

# Repair
#
# The hold margin sits just under zero, so that ends which already meet hold get no padding and
# only real misses are repaired. Only new and resized cells may move: every other cell is locked
# while the placement is legalized, and released afterwards.
set clock_tree_layers M5-M6
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin -0.1

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $changed cells are new or resized"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Routing of the changed nets
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $out/antenna.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
save_stage 1_eco
file copy -force $out/1_eco.odb $out/$design.odb
file copy -force $out/1_eco.def $out/$design.def

# Timing after the round
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $out/timing.rpt
source flow/clock_report.tcl
report_clock_figures $out/clocks.rpt
report_design_area
