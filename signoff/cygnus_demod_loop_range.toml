# Cygnus-DEMOD sign-off, one flat level: release 1.1, the loop range ECO on release 1.0's layout

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-loop_range"
design = "eco/loop_range/design.json"

[files]
synth = "build/loop_range_synth/cygnus_demod.v"
def = "build/loop_range_eco/cygnus_demod.def"
gds = "build/loop_range_eco/cygnus_demod.gds"

# Release 1.0's layout, kept but for the patch
#
# The old gates that only fed the loop filter's registers are removed. Fill is taken out before the
# new cells are placed and put back after routing, so its names and places change.
[frozen]
start = "build/eco/cygnus_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "fill is removed and put back around the new cells; the listed gates fed only the loop filter's registers and no longer drive anything"

# Size of the patch
#
# The patched cone of the loop filter's 44 registers has 215 cells in the new netlist, and 98 of them
# have no equal in the old cone. Added cells, repair buffers included, and removed cells are held to
# the new cone's size, so that the patch cannot grow into a second placement of the block.
[[goal]]
figure = "cells_added"
max = 215

[[goal]]
figure = "cells_removed"
max = 215

[[goal]]
figure = "cells_resized"
max = 0

# Hand-off views of release 1.1, committed by make handoff

[[rebuilt]]
committed = "views/loop_range/cygnus_demod.lef"
built = "build/loop_range_views/views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/loop_range/cygnus_demod_slow.lib"
built = "build/loop_range_views/views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/loop_range/cygnus_demod_fast.lib"
built = "build/loop_range_views/views/cygnus_demod_fast.lib"
