# Cygnus-DEMOD sign-off, one flat level: release 3.0, the 870 ps grade of release 2.0

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-fast"
design = "designs/fast.json"

# Modes, with the grade's core period in ps for the constraints

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "870" }

[files]
synth = "build/fast_synth/cygnus_demod.v"
def = "build/fast/eco/cygnus_demod.def"
gds = "build/fast/eco/cygnus_demod.gds"

# The grade's period and release 2.0's die
[[goal]]
figure = "period_ns"
max = 0.870

[[goal]]
figure = "die_area_um2"
max = 23245

# A physical drop-in for release 2.0
#
# The layout is new, so only the ports, the pin shapes, their order and the outline are held to
# release 2.0's final layout.
[frozen]
start = "build/compact/eco/cygnus_demod.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 takes release 2.0's place in the SoC, so its pins and outline must be release 2.0's"

[[rebuilt]]
committed = "views/compact/cygnus_demod.lef"
built = "build/fast/views/cygnus_demod.lef"

# Hand-off views of release 3.0, committed by make fast-handoff

[[rebuilt]]
committed = "views/fast/cygnus_demod.lef"
built = "build/fast/views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/fast/cygnus_demod_slow.lib"
built = "build/fast/views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/fast/cygnus_demod_fast.lib"
built = "build/fast/views/cygnus_demod_fast.lib"
