# Tool command lines for the Makefile; variables only, so the Makefile keeps its own default goal

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis: writes OUT_DIR/cygnus_demod.v, its reports and the stages folder for equivalence.
# The constraints read the core period from CORE_PERIOD_PS: $(call synth_at,PS) synthesizes at PS,
# and SYNTH_COMMAND at release 1.x's 941 ps.
synth_at = CORE_PERIOD_PS=$(1) gatesyn tools/synth.tcl
SYNTH_COMMAND = $(call synth_at,941)

# Place and route: one Tcl script of OpenROAD commands on 8 threads
PNR_RUN = laypnr -no_splash -threads 8 -exit

# Simulation, at a fixed thread count so that runs repeat exactly
SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS)

# Checks of our own: the simulator without timing on the kit's cell models, and the router's timer
CHECK_THREADS ?= 4
CHECK_SIM_RUN = poppy sim -nospecify --threads $(CHECK_THREADS)
CHECK_PNR_RUN = laypnr -no_splash -threads $(CHECK_THREADS) -exit

# Hand-off views: the first line names the router and its version, which tools/README.rst keeps instead
VIEWS_STAMP = sed -i -E '1s/laypnr [0-9.]+ source=[0-9a-f]+/make views, router version in tools\/README.rst/'

# The 870 ps grade: synthesis at its core period, and equivalence of its layout netlist with release
# 3.3's RTL, guided by its own synthesis stages
FAST_SYNTH_COMMAND = SYNTH_LOOP_MARGIN_PS=$(FAST_LOOP_MARGIN_PS) $(call synth_at,$(FAST_PERIOD_PS))

# Synthesis's timing of the timing loop's registers on a netlist: $(call loop_report_at,PS) NETLIST SDC OUT
loop_report_at = CORE_PERIOD_PS=$(1) gatesyn tools/loop_report.tcl
FAST_EQ_RUN = DESIGN_JSON=eco/lane_reset/design.json tools/equivalence.sh build/fast_eq build/fast_synth/stages

# Start states of the design for the power-up runs: drawn from a seed ($(call SIM_START_RANDOM,SEED)),
# or all zeros, in two-state simulation of the design alone
SIM_START_RANDOM = --two-state=random:$(1) --two-state-module cygnus_demod
SIM_START_ZERO = --two-state=0 --two-state-module cygnus_demod
