# Routing of cygnus_demod

source flow/settings.tcl
set ::clock_tree_built 1
set stage_from cts
set stage_to route
source flow/stage.tcl

# Layers
#
# Signals use M2 to M7, and M1 carries the rails only. The clock tree's trunk and branches are given
# M5 and M6. Nothing is routed on M8 or M9.
set clock_tree_layers M5-M6
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
#
# An overflow stops the run here, with the congestion map in the report file.
global_route -congestion_report_file $out/congestion.rpt
save_stage 1_global

# Repair on global routes
#
# Setup is repaired to 15 ps past zero, since paths that just met on global routes lost up to
# 11 ps once the wires were extracted.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $out/congestion.rpt
save_stage 2_repaired

estimate_parasitics -global_routing
source flow/timing_report.tcl
report_timing_summary $out/timing_global.rpt

# Detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $out/antenna.rpt

# Fill
#
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
save_stage 3_routed
file copy -force $out/3_routed.odb $out/$design.odb
file copy -force $out/3_routed.def $out/$design.def

# Timing on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $out/timing.rpt
source flow/clock_report.tcl
report_clock_figures $out/clocks.rpt
report_design_area
