# Release 2.0: release 1.1's netlist in the compact outline

set build_dir build/compact
set netlist build/loop_range_synth/cygnus_demod.v

# Floorplan
#
# The outline is fixed at 3,299 sites by 469 rows, and the regions are x ranges from the core's west
# edge. The buffer banks of a column stand 877 M4 pitches (42.096 um) apart, off the rows, so that
# every bank's pins stay on the M4 tracks. The banks' M4 obstruction reaches their edges and wide
# metal needs 72 nm, so abutted banks left the lowest pin of the upper one unroutable, and banks one
# pitch apart broke the spacing between the two obstructions. Two pitches leave 96 nm.

set core_sites 3299
set core_rows 469
set region_core_width [expr {$core_sites * $site_width}]
set sequence_region {0.0 82.5}
set return_channel {84.7 110.7}
set buffer_region {110.7 164.5}
set buffer_bank_pitch 42.096

# Pins keep the edges and the order of release 1.1's abstract
set pin_order_lef views/loop_range/cygnus_demod.lef

# The return bus's 256 pins a side share the 26 um band with the core clock and reset, so they sit
# one M5 track apart
set return_pin_tracks 1
