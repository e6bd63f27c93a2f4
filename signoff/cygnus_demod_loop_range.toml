# Cygnus-DEMOD sign-off, one flat level: release 1.1, the loop range ECO on release 1.0's layout

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-loop_range"
design = "eco/loop_range/design.json"

# Modes, with the core clock's period in ps for the constraints

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[files]
synth = "build/loop_range_synth/cygnus_demod.v"
def = "build/loop_range_eco/cygnus_demod.def"
gds = "build/loop_range_eco/cygnus_demod.gds"

# Release 1.0's layout, kept but for the patch
#
# The listed gates are the 61 of the old cone that fed only the loop filter's registers, which the
# ECO removes (build/loop_range_eco/patch_summary.txt lists them). Fill is taken out before the new
# cells are placed and put back after routing, so fillers change around the new cells. The check
# leaves fill out of its placement comparison: with FILLER_* listed here, it failed the entry as
# matching no change, so fill is not listed.
[frozen]
start = "build/eco/cygnus_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_064958_", "_064960_", "_064982_", "_064983_", "_064984_", "_064991_", "_064992_", "_064993_",
  "_064994_", "_064995_", "_064996_", "_064998_", "_065001_", "_065002_", "_065003_", "_065006_",
  "_065007_", "_065010_", "_065011_", "_065012_", "_065013_", "_065014_", "_065015_", "_065016_",
  "_065017_", "_065018_", "_065019_", "_065020_", "_065021_", "_065022_", "_065023_", "_065024_",
  "_065025_", "_065027_", "_065028_", "_065029_", "_065117_", "_065118_", "_065120_", "_065121_",
  "_065123_", "_065126_", "_065127_", "_065129_", "_065130_", "_065133_", "_065134_", "_065137_",
  "_065138_", "_065141_", "_065142_", "_065144_", "_065145_", "_065147_", "_065148_", "_065150_",
  "_065153_", "_065154_", "remap8032", "remap9106", "remap9107",
]
reason = "gates of the old loop filter cone that drive nothing once the registers take their new inputs, removed by the ECO"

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
