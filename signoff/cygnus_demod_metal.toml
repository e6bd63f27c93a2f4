# Cygnus-DEMOD sign-off, one flat level: release 3.2, a metal-only change on release 3.1's routed layout

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-metal"
design = "eco/lanes_started/design.json"

# Modes, with release 3.0's core period in ps for the constraints

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "870" }

# After a functional change the gate-level checks compare the final netlist with the patched copy's
# synthesized netlist and with its RTL
[files]
synth = "build/lanes_started_synth/cygnus_demod.v"
def = "build/fast/metal/cygnus_demod.def"
gds = "build/fast/metal/cygnus_demod.gds"

# Release 3.0's period and release 2.0's die, and no cell added, removed or resized
[[goal]]
figure = "period_ns"
max = 0.870

[[goal]]
figure = "die_area_um2"
max = 23245

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A metal-only change on release 3.1's final layout: the same cells in the same places, fill included,
# and the wiring above M4 unchanged
[frozen]
start = "build/fast/spare/cygnus_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
except = ["spare_reg1_dff", "spare_reg3_dff"]
reason = "the two spare flip-flops that hold events[6] and the previous lanes_running are the clock tree's only new sinks, each on an ungated core_clk leaf net"

# The abstract equals release 3.0's
[[rebuilt]]
committed = "views/fast/cygnus_demod.lef"
built = "build/fast/metal_views/cygnus_demod.lef"

# Hand-off views of release 3.2, committed by make metal-handoff

[[rebuilt]]
committed = "views/metal/cygnus_demod.lef"
built = "build/fast/metal_views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/metal/cygnus_demod_slow.lib"
built = "build/fast/metal_views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/metal/cygnus_demod_fast.lib"
built = "build/fast/metal_views/cygnus_demod_fast.lib"

# Faulty inputs of the bench, each run through make lanes-started-bench-runs: release 3.1's bench on release
# 3.2's RTL must fail at ID, and release 3.2's bench on release 3.1's RTL at lanes_started
[[fault]]
name = "release_3_1_bench"
build = "cp -r build/loop_range_src/tb/. build/lanes_started_src/tb/"
command = "make --no-print-directory lanes-started-bench-runs"
says = "ID after reset: register 0x000 reads 43474e32, expected 43474e31"
needs = ["build/checks/models/asap7_cells.v"]

[[fault]]
name = "release_3_1_rtl"
build = "cp build/loop_range_src/rtl/*.sv build/lanes_started_src/rtl/"
command = "make --no-print-directory lanes-started-bench-runs"
says = "lanes_started (EVENTS[6]) must be 1"
needs = ["build/checks/models/asap7_cells.v"]
