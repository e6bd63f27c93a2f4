# Cygnus-DEMOD sign-off, one flat level: release 3.3, a new layout of the mended lane reset handshake

include = ["signoff/cygnus_demod.limits.toml", "signoff/cygnus_demod.common.toml"]
name = "cygnus_demod-lane_reset"
design = "eco/lane_reset/design.json"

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
def = "build/fast/spare/cygnus_demod.def"
gds = "build/fast/spare/cygnus_demod.gds"

# The grade's period and release 2.0's die
[[goal]]
figure = "period_ns"
max = 0.870

[[goal]]
figure = "die_area_um2"
max = 23245

# The spare stage adds its islands and nothing else
[frozen]
start = "build/fast/eco/cygnus_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are the only additions to the ECO round's layout: islands of unconnected gates, tied inputs and open outputs that a later metal-only change can wire in"

# A physical drop-in for releases 2.0 to 3.2: the abstract equals release 3.0's, whose pins and
# outline are release 2.0's
[[rebuilt]]
committed = "views/fast/cygnus_demod.lef"
built = "build/fast/spare_views/cygnus_demod.lef"

# Hand-off views of release 3.3, committed by make handoff

[[rebuilt]]
committed = "views/lane_reset/cygnus_demod.lef"
built = "build/fast/spare_views/cygnus_demod.lef"

[[rebuilt]]
committed = "views/lane_reset/cygnus_demod_slow.lib"
built = "build/fast/spare_views/cygnus_demod_slow.lib"

[[rebuilt]]
committed = "views/lane_reset/cygnus_demod_fast.lib"
built = "build/fast/spare_views/cygnus_demod_fast.lib"

# The sign-off's bench must catch the defect that release 3.3 mends: a lane's fault flag that reaches
# lane_overflow before the lane's reset handshake has completed
[[fault]]
name = "overflow_before_ready"
build = "sed -i 's/assign overflow = fault_rd & ready;/assign overflow = fault_rd;/' build/lane_reset_src/rtl/lane_fifo.sv && grep -q 'assign overflow = fault_rd;' build/lane_reset_src/rtl/lane_fifo.sv"
fails = "bench"
