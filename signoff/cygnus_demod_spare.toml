# Cygnus-DEMOD sign-off, one flat level: release 3.1, release 3.0's routed layout with spare cells

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-spare"
design = "designs/fast.json"

# Modes, with release 3.0's core period in ps for the constraints

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "870" }

# The gate-level checks compare the final netlist with release 3.0's synthesized netlist and with
# release 1.1's RTL, as release 3.0's do
[files]
synth = "build/fast_synth/cygnus_demod.v"
def = "build/fast/spare/cygnus_demod.def"
gds = "build/fast/spare/cygnus_demod.gds"

# Release 3.0's period and release 2.0's die
[[goal]]
figure = "period_ns"
max = 0.870

[[goal]]
figure = "die_area_um2"
max = 23245

# An ECO on release 3.0's final layout: only the spares are new
[frozen]
start = "build/fast/eco/cygnus_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are the only additions: islands of unconnected gates, tied inputs and open outputs that a later metal-only change will wire in"

# The abstract equals release 3.0's
[[rebuilt]]
committed = "views/fast/cygnus_demod.lef"
built = "build/fast/spare_views/cygnus_demod.lef"

# Hand-off views of release 3.1, committed by make spare-handoff

[[rebuilt]]
committed = "views/spare/cygnus_demod.lef"
built = "build/fast/spare_views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/spare/cygnus_demod_slow.lib"
built = "build/fast/spare_views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/spare/cygnus_demod_fast.lib"
built = "build/fast/spare_views/cygnus_demod_fast.lib"
