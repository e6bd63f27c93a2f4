# Release 3.2: the ID revision and the lanes_started event, as a metal-only change on release 3.1

LANES_STARTED_PATCHES = $(LOOP_RANGE_PATCHES) $(wildcard eco/lanes_started/rtl.patch eco/lanes_started/model.patch eco/lanes_started/bench.patch)
LANES_STARTED_SRC = build/lanes_started_src
LANES_STARTED_SRC_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.json tb/models/*.sv tests/model/*.py)) \
  $(LANES_STARTED_PATCHES)
LANES_STARTED_SRC_RESULT = $(LANES_STARTED_SRC)/tests/cases/workload/params.hex
LANES_STARTED_SRC_RUN = rm -rf $(LANES_STARTED_SRC)/rtl $(LANES_STARTED_SRC)/tb $(LANES_STARTED_SRC)/tests && \
  mkdir -p $(LANES_STARTED_SRC)/tests && \
  cp -r rtl tb $(LANES_STARTED_SRC)/ && cp -r tests/model $(LANES_STARTED_SRC)/tests/ && \
  $(foreach patch,$(LANES_STARTED_PATCHES),patch -d $(LANES_STARTED_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) \
  python3 $(LANES_STARTED_SRC)/tests/model/make_cases.py --out $(LANES_STARTED_SRC)/tests/cases

.PHONY: lanes-started-src lanes-started-synth

lanes-started-src:
	$(call stage,lanes_started_src,$(LANES_STARTED_SRC_INPUTS),$(LANES_STARTED_SRC_RESULT),$(LANES_STARTED_SRC_RUN))

# Synthesis of the patched copy with release 3.0's script, constraints and period
LANES_STARTED_RTL = $(patsubst rtl/%,$(LANES_STARTED_SRC)/rtl/%,$(RTL_FILES))
LANES_STARTED_SYNTH = build/lanes_started_synth
LANES_STARTED_SYNTH_INPUTS = $(LANES_STARTED_RTL) constraints/func.sdc tools/synth.tcl tools/loop_report.tcl tools/tools.mk \
  scripts/loop_slack.py build/fast_synth/settings.txt
LANES_STARTED_SYNTH_RESULT = $(LANES_STARTED_SYNTH)/cygnus_demod.v
LANES_STARTED_SYNTH_RUN = $(FAST_SYNTH_COMMAND) $(LANES_STARTED_SYNTH) constraints/func.sdc $(LANES_STARTED_RTL) && \
  $(call loop_report_at,$(FAST_PERIOD_PS)) $(LANES_STARTED_SYNTH_RESULT) constraints/func.sdc $(LANES_STARTED_SYNTH)/timing_loop.txt && \
  python3 scripts/loop_slack.py $(LANES_STARTED_SYNTH)/timing_loop.txt

lanes-started-synth: lanes-started-src fast-synth
	$(call stage,lanes_started_synth,$(LANES_STARTED_SYNTH_INPUTS),$(LANES_STARTED_SYNTH_RESULT),$(LANES_STARTED_SYNTH_RUN))

# The ECO on release 3.1's final database
#
# The cones of the control registers in release 3.1's layout and in the patched netlist give the
# patch, which is proved equal to the new cone before the layout is touched. The connections are made
# on a copy of release 3.1's database, the changed nets are routed on M2 to M4 in a session of their
# own, and their wiring is written into the patched database.
METAL = $(FAST)/metal
METAL_PATCH = $(FAST)/metal_patch
METAL_ROUTE = $(FAST)/metal_route
METAL_LIBERTY = "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib.gz"
METAL_CONE_ROOTS = u_control_registers.* u_register_port.* u_timing_loop.* u_lane_fifo_i.* u_lane_fifo_q.* u_sample_pairing.*
METAL_NEW_ROOTS = u_control_registers.creg_rdata?0?$$* u_control_registers.creg_rdata?1?$$* \
  u_control_registers.creg_rdata?6?$$* u_control_registers.events?6?$$* u_control_registers.lanes_running_q$$*
METAL_SCRIPTS = eco/lanes_started/cone.tcl eco/lanes_started/patch_cone.py eco/loop_range/patch_cone.py scripts/net_diff.py \
  scripts/spare_dump.tcl eco/lanes_started/eco.tcl eco/lanes_started/route.tcl eco/lanes_started/wires.py \
  eco/lanes_started/load.tcl eco/lanes_started/finish.tcl flow/finish_gds.py
METAL_INPUTS = $(FAST)/spare/inputs.sha256 $(LANES_STARTED_SYNTH_RESULT) $(FAST)/place/scan_chains.txt constraints/func.sdc \
  $(FAST_STAGE_SCRIPTS) $(METAL_SCRIPTS)
METAL_PLAN = python3 eco/lanes_started/patch_cone.py $(METAL_PATCH)/cone_layout.txt $(METAL_PATCH)/cone_patched.txt \
  --def $(FAST)/spare/cygnus_demod.def --cells $(METAL_PATCH)/start/cells.tsv --leaves $(METAL_PATCH)/start/clock_leaves.tsv \
  --chains $(FAST)/place/scan_chains.txt --liberty $(METAL_LIBERTY) --out $(METAL_PATCH) --prover "$(CONE_EQ_RUN)"
METAL_RUN = rm -rf $(METAL_PATCH) $(METAL_ROUTE) && mkdir -p $(METAL_PATCH)/start && \
  SPARE_DB=$(FAST)/spare/cygnus_demod.odb SPARE_OUT=$(METAL_PATCH)/start $(PNR_RUN) scripts/spare_dump.tcl > $(METAL_PATCH)/start.log && \
  CONE_DB=$(FAST)/spare/cygnus_demod.odb CONE_ROOTS='$(METAL_CONE_ROOTS)' CONE_OUT=$(METAL_PATCH)/cone_layout.txt \
    $(PNR_RUN) eco/lanes_started/cone.tcl > $(METAL_PATCH)/cone_layout.log && \
  CONE_NETLIST=$(LANES_STARTED_SYNTH_RESULT) CONE_ROOTS='$(METAL_NEW_ROOTS)' CONE_OUT=$(METAL_PATCH)/cone_patched.txt \
    $(PNR_RUN) eco/lanes_started/cone.tcl > $(METAL_PATCH)/cone_patched.log && \
  $(METAL_PLAN) && \
  $(FAST_RUN) eco/lanes_started/eco.tcl && \
  $(FAST_RUN) eco/lanes_started/route.tcl && \
  python3 eco/lanes_started/wires.py tcl $(METAL_ROUTE)/routed.def $(METAL_PATCH)/changed_nets.txt \
    $(METAL_PATCH)/cygnus_demod.def --out $(METAL_ROUTE)/wires.tcl && \
  $(FAST_RUN) eco/lanes_started/load.tcl && \
  $(FAST_RUN) eco/lanes_started/finish.tcl && \
  python3 eco/lanes_started/wires.py check $(METAL_ROUTE)/routed.def $(METAL_PATCH)/changed_nets.txt $(METAL)/cygnus_demod.def && \
  cp $(METAL_PATCH)/scan_chains.txt $(METAL_PATCH)/spares.tsv $(METAL_PATCH)/tapped.tsv $(METAL_PATCH)/chains.tsv $(METAL)/ && \
  $(GDS_RUN) $(METAL)/cygnus_demod.def $(METAL)/cygnus_demod.gds

.PHONY: metal metal-cone-bad

metal: spare lanes-started-synth
	$(call stage,fast/metal,$(METAL_INPUTS),$(METAL)/cygnus_demod.gds,$(METAL_RUN))

# The cone proof with two outputs of the patched cone swapped
metal-cone-bad: metal
	@sh scripts/expect_fail.sh patch_cone 'not proved equal' $(METAL_PATCH)/cone_bad.log \
	  $(METAL_PLAN) --swap

# Hand-off views of release 3.2, written by flow/views.tcl from the ECO's database
METAL_VIEWS_INPUTS = $(METAL)/inputs.sha256 constraints/func.sdc constraints/shift.sdc flow/settings.tcl \
  flow/compact.tcl flow/fast.tcl flow/views.tcl
METAL_VIEWS_RUN = $(foreach task,slow fast func shift,VIEW_TASK=$(task) VIEW_STAGE=metal VIEW_DIR=metal_views \
  $(FAST_RUN) flow/views.tcl &&) \
  $(VIEWS_STAMP) $(addprefix $(FAST)/metal_views/cygnus_demod,.lef _slow.lib _fast.lib) && \
  cp $(METAL)/cygnus_demod.gds $(METAL)/cygnus_demod.def $(METAL)/scan_chains.txt $(FAST)/metal_views/

.PHONY: metal-views metal-handoff

metal-views: metal
	$(call stage,fast/metal_views,$(METAL_VIEWS_INPUTS),$(FAST)/metal_views/cygnus_demod_shift.sdc,$(METAL_VIEWS_RUN))

metal-handoff: metal-views metal-masks
	mkdir -p views/metal
	cp $(addprefix $(FAST)/metal_views/cygnus_demod,.lef _slow.lib _fast.lib) views/metal/
	{ echo "generated by make metal-masks (scripts/gds_layers.py), copied by make metal-handoff: the masks of release 3.2"; \
	  echo; cat $(METAL)/masks.txt; } > views/metal/masks.txt

# Equivalence of release 3.2's layout netlist with the patched RTL
.PHONY: metal-eq
metal-eq: metal
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory build/checks/fast/metal/cygnus_demod.v CHECK_STAGE=fast/metal
	$(METAL_EQ_RUN) build/checks/fast/metal/cygnus_demod.v

# Checks of release 3.2: our own checks on its final database (the patched RTL for the reset check),
# the spare check, the faulty inputs of the cone proof, the chain check and the hold-exception proof,
# the mask list with its faulty inputs, the port report, equivalence and the rewired-net list
.PHONY: metal-checks metal-own-checks metal-port-report metal-net-diff

metal-checks: metal-own-checks metal-spare-check metal-cone-bad metal-chain-check-bad metal-exception-proof-bad \
  metal-masks metal-masks-bad metal-port-report metal-eq metal-net-diff

metal-own-checks: metal
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory own-checks $(METAL_CHECK_VARS) CHECK_ID=43474e32

metal-port-report: metal
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory port-report CHECK_STAGE=fast/metal

# Nets of release 3.1 that the change rewired, read from the two DEFs (a report)
metal-net-diff: metal
	@python3 scripts/net_diff.py $(FAST)/spare/cygnus_demod.def $(METAL)/cygnus_demod.def > $(METAL)/net_diff.txt \
	  || { cat $(METAL)/net_diff.txt; exit 1; }
	@head -1 $(METAL)/net_diff.txt

# Release 3.2 against release 3.1, as make spare-compare has it, with the flow timer's worst
# register-to-register paths of both. The record's copy is made with METAL_COMPARE_OUT=runs/metal_compare.rst.
METAL_COMPARE_REPORTS ?= build/signoff/cygnus_demod-spare/report.json build/signoff/cygnus_demod-metal/report.json
METAL_COMPARE_OUT ?= $(METAL)/compare.rst
.PHONY: metal-compare metal-picture
metal-compare: metal
	REG2REG_STAGE=spare REG2REG_OUT=reg2reg_spare $(FAST_RUN) eco/lanes_started/reg2reg.tcl > $(FAST)/reg2reg_spare.log
	REG2REG_STAGE=metal REG2REG_OUT=reg2reg_metal $(FAST_RUN) eco/lanes_started/reg2reg.tcl > $(FAST)/reg2reg_metal.log
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory check-clock-report port-report CHECK_STAGE=fast/spare > $(METAL)/compare_spare.log
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory check-clock-report port-report CHECK_STAGE=fast/metal > $(METAL)/compare_metal.log
	python3 scripts/spare_compare.py --reports $(METAL_COMPARE_REPORTS) --labels 'Release 3.1' 'Release 3.2' \
	  --target 'make metal-compare' --clock build/checks/fast/spare/clock_report build/checks/fast/metal/clock_report \
	  --ports build/checks/fast/spare/port_report build/checks/fast/metal/port_report \
	  --reg2reg $(FAST)/reg2reg_spare/reg2reg.txt $(FAST)/reg2reg_metal/reg2reg.txt \
	  --route-logs $(FAST)/spare/spare.log $(METAL)/metal.log --out $(METAL_COMPARE_OUT)

# The record's picture: the register block with the used spares marked (red: flip-flops)
METAL_PICTURE_AREA = 30 48 56 72
metal-picture: metal-spare-check
	PICTURE_DEF=$(METAL)/cygnus_demod.def PICTURE_PNG=$(METAL)/register_block.png PICTURE_AREA='$(METAL_PICTURE_AREA)' \
	  PICTURE_RESOLUTION=0.02 $(PICTURE_RUN) flow/picture.tcl > $(METAL)/picture.log 2>&1
	python3 eco/lanes_started/picture.py $(METAL_SPARE_CHECK)/cells.tsv $(METAL)/spares.tsv $(METAL)/register_block.png \
	  runs/metal_spares.png --area $(METAL_PICTURE_AREA)
