# Cygnus-DEMOD sign-off, one flat level: release 2.0, release 1.1's design in the compact outline

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-compact"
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
def = "build/compact/eco/cygnus_demod.def"
gds = "build/compact/eco/cygnus_demod.gds"

# The outline is release 2.0's one new target: at most 80% of release 1.0's die of 29,056.3 um2
[[goal]]
figure = "die_area_um2"
max = 23245

# Hand-off views of release 2.0, committed by make compact-handoff

[[rebuilt]]
committed = "views/compact/cygnus_demod.lef"
built = "build/compact/views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/compact/cygnus_demod_slow.lib"
built = "build/compact/views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/compact/cygnus_demod_fast.lib"
built = "build/compact/views/cygnus_demod_fast.lib"
