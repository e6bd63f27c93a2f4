# Cygnus-DEMOD sign-off, one flat level: release 1.0

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
design = "design.json"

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
synth = "build/synth/cygnus_demod.v"
def = "build/eco/cygnus_demod.def"
gds = "build/eco/cygnus_demod.gds"

# Hand-off views, committed by make handoff

[[rebuilt]]
committed = "views/cygnus_demod.lef"
built = "build/views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/cygnus_demod_slow.lib"
built = "build/views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/cygnus_demod_fast.lib"
built = "build/views/cygnus_demod_fast.lib"
