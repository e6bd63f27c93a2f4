# Release 3.0: release 1.1's RTL synthesized at 870 ps and laid out in release 2.0's outline
#
# The grade keeps release 2.0's floorplan, regions and straps, so it reads release 2.0's settings
# first and changes only what follows.

source flow/compact.tcl

set build_dir build/fast
set netlist build/fast_synth/cygnus_demod.v

# The core clock's period in ps. Synthesis, the layout and the checks read it here.
set core_period_ps 870

# Synthesis builds the timing loop's integrator, filter output and NCO phase for 60 ps more than the
# period needs. Without it their adders came out as ripple chains, 20.5 ps short in synthesis's own
# timing, and 60 ps is the shortfall that release 1.1's +8.1 ps at 941 ps foretold.
set synthesis_loop_margin_ps 60

# Every pin at its shape and position in release 2.0's abstract, by name, so that the grade is a
# physical drop-in for release 2.0. The pin placer places none.
set pin_place_lef views/compact/cygnus_demod.lef

# Every chain takes an even share of the flops that are left. With release 2.0's rule the last
# chain took what the others left, 17 flops short of the longest.
set scan_chain_even 1
