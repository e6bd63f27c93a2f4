# Tool command lines for the Makefile; variables only, so the Makefile keeps its own default goal

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis: writes build/synth/cygnus_demod.v, its reports and the stages folder for equivalence.
# The constraints read the core period from CORE_PERIOD_PS: $(call synth_at,PS) synthesizes at PS,
# and SYNTH_COMMAND at release 1.x's 941 ps.
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
synth_at = CORE_PERIOD_PS=$(1) gatesyn tools/synth.tcl
SYNTH_COMMAND = $(call synth_at,941)
SYNTH_RUN = $(SYNTH_COMMAND) build/synth constraints/func.sdc $(RTL_FILES)

# Place and route: one Tcl script of OpenROAD commands on 8 threads
PNR_RUN = laypnr -no_splash -threads 8 -exit

# Equivalence with the RTL, guided by the synthesis stages: $(EQ_RUN) NETLIST, exit 0 only for a proof
EQ_RUN = tools/equivalence.sh build/eq build/synth/stages

# Simulation, at a fixed thread count so that runs repeat exactly
SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS)

# Checks of our own: the simulator without timing on the kit's cell models, and the router's timer
CHECK_THREADS ?= 4
CHECK_SIM_RUN = poppy sim -nospecify --threads $(CHECK_THREADS)
CHECK_PNR_RUN = laypnr -no_splash -threads $(CHECK_THREADS) -exit

# Hand-off views: the first line names the router and its version, which tools/README.rst keeps instead
VIEWS_STAMP = sed -i -E '1s/laypnr [0-9.]+ source=[0-9a-f]+/make views, router version in tools\/README.rst/'

# Equivalence of release 1.1's layout netlist with the patched RTL
LOOP_RANGE_EQ_RUN = DESIGN_JSON=eco/loop_range/design.json tools/equivalence.sh build/loop_range_eq build/loop_range_synth/stages

# Equivalence of two cones of logic, as release 1.1's ECO proves its patch: $(CONE_EQ_RUN) GOLDEN CANDIDATE --top NAME
CONE_EQ_RUN = eqcheck --mode strict --threads 4 --wall 600

# Equivalence of release 2.0's layout netlist with the patched RTL
COMPACT_EQ_RUN = DESIGN_JSON=eco/loop_range/design.json tools/equivalence.sh build/compact_eq build/loop_range_synth/stages

# Release 3.0: synthesis at the grade's core period, and equivalence of its layout netlist with the
# patched RTL, guided by its own synthesis stages
FAST_SYNTH_COMMAND = SYNTH_LOOP_MARGIN_PS=$(FAST_LOOP_MARGIN_PS) $(call synth_at,$(FAST_PERIOD_PS))

# Synthesis's timing of the timing loop's registers on a netlist: $(call loop_report_at,PS) NETLIST SDC OUT
loop_report_at = CORE_PERIOD_PS=$(1) gatesyn tools/loop_report.tcl
FAST_EQ_RUN = DESIGN_JSON=eco/loop_range/design.json tools/equivalence.sh build/fast_eq build/fast_synth/stages

# Release 3.2: equivalence of its layout netlist with the patched RTL, guided by the patched copy's
# synthesis stages, with the two spare flip-flops under the names of the registers that they hold
METAL_EQ_RUN = DESIGN_JSON=eco/lanes_started/design.json RENAME_MAP=build/fast/metal/chains.tsv \
  tools/equivalence.sh build/metal_eq build/lanes_started_synth/stages
