# Release 1.1: the timing loop's narrower range, as a functional ECO on release 1.0's routed layout
#
# The patches apply to a copy of the RTL, the bench and the model in build/loop_range_src, and the
# vectors are made again there from the patched model. The frozen sources stay as they are.

LOOP_RANGE_PATCHES = $(wildcard eco/loop_range/rtl.patch eco/loop_range/model.patch eco/loop_range/bench.patch)
LOOP_RANGE_SRC = build/loop_range_src
LOOP_RANGE_SRC_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.json tb/models/*.sv tests/model/*.py)) \
  $(LOOP_RANGE_PATCHES)
LOOP_RANGE_SRC_RESULT = $(LOOP_RANGE_SRC)/tests/cases/workload/params.hex
LOOP_RANGE_SRC_RUN = rm -rf $(LOOP_RANGE_SRC)/rtl $(LOOP_RANGE_SRC)/tb $(LOOP_RANGE_SRC)/tests && \
  mkdir -p $(LOOP_RANGE_SRC)/tests && \
  cp -r rtl tb $(LOOP_RANGE_SRC)/ && cp -r tests/model $(LOOP_RANGE_SRC)/tests/ && \
  $(foreach patch,$(LOOP_RANGE_PATCHES),patch -d $(LOOP_RANGE_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) \
  python3 $(LOOP_RANGE_SRC)/tests/model/make_cases.py --out $(LOOP_RANGE_SRC)/tests/cases

.PHONY: loop-range-src

loop-range-src:
	$(call stage,loop_range_src,$(LOOP_RANGE_SRC_INPUTS),$(LOOP_RANGE_SRC_RESULT),$(LOOP_RANGE_SRC_RUN))

# Synthesis of the patched RTL, with the frozen design's script and constraints
LOOP_RANGE_RTL = $(patsubst rtl/%,$(LOOP_RANGE_SRC)/rtl/%,$(RTL_FILES))
LOOP_RANGE_SYNTH_INPUTS = $(LOOP_RANGE_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk
LOOP_RANGE_SYNTH_RESULT = build/loop_range_synth/cygnus_demod.v

.PHONY: loop-range-synth

loop-range-synth: loop-range-src
	$(call stage,loop_range_synth,$(LOOP_RANGE_SYNTH_INPUTS),$(LOOP_RANGE_SYNTH_RESULT),$(SYNTH_COMMAND) build/loop_range_synth constraints/func.sdc $(LOOP_RANGE_RTL))

# The ECO on release 1.0's routed database: the cones of the loop filter's registers in the old
# layout and in both netlists, the patch worked out and proved equal to the new cone by the
# equivalence check, then the layout script and the GDS
LOOP_RANGE_ECO = build/loop_range_eco
LOOP_RANGE_LIBERTY = "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib.gz"
LOOP_RANGE_ECO_INPUTS = build/eco/inputs.sha256 $(LOOP_RANGE_SYNTH_RESULT) build/synth/cygnus_demod.v constraints/func.sdc \
  $(STAGE_SCRIPTS) flow/finish_gds.py eco/loop_range/cone.tcl eco/loop_range/patch_cone.py eco/loop_range/eco.tcl
LOOP_RANGE_ECO_RESULT = $(LOOP_RANGE_ECO)/cygnus_demod.gds
LOOP_RANGE_ECO_RUN = \
  CONE_DB=build/eco/cygnus_demod.odb CONE_OUT=$(LOOP_RANGE_ECO)/cone_layout.txt $(PNR_RUN) eco/loop_range/cone.tcl && \
  CONE_NETLIST=build/synth/cygnus_demod.v CONE_OUT=$(LOOP_RANGE_ECO)/cone_synth.txt $(PNR_RUN) eco/loop_range/cone.tcl && \
  CONE_NETLIST=$(LOOP_RANGE_SYNTH_RESULT) CONE_OUT=$(LOOP_RANGE_ECO)/cone_patched.txt $(PNR_RUN) eco/loop_range/cone.tcl && \
  python3 eco/loop_range/patch_cone.py $(LOOP_RANGE_ECO)/cone_synth.txt $(LOOP_RANGE_ECO)/cone_patched.txt \
    --liberty $(LOOP_RANGE_LIBERTY) > $(LOOP_RANGE_ECO)/synth_compare.txt && \
  python3 eco/loop_range/patch_cone.py $(LOOP_RANGE_ECO)/cone_layout.txt $(LOOP_RANGE_ECO)/cone_patched.txt \
    --liberty $(LOOP_RANGE_LIBERTY) --tcl $(LOOP_RANGE_ECO)/patch.tcl --prove $(LOOP_RANGE_ECO)/cone_proof \
    --prover "$(CONE_EQ_RUN)" && \
  $(PNR_RUN) eco/loop_range/eco.tcl && \
  $(GDS_RUN) $(LOOP_RANGE_ECO)/cygnus_demod.def $(LOOP_RANGE_ECO)/cygnus_demod.gds

.PHONY: loop-range-eco

loop-range-eco: eco loop-range-synth
	$(call stage,loop_range_eco,$(LOOP_RANGE_ECO_INPUTS),$(LOOP_RANGE_ECO_RESULT),$(LOOP_RANGE_ECO_RUN))

# Hand-off views of release 1.1
#
# The frozen views script reads $BUILD_DIR/eco and writes $BUILD_DIR/views, so the ECO's database is
# linked in as eco/ of build/loop_range_views.
LOOP_RANGE_VIEWS = build/loop_range_views
LOOP_RANGE_VIEWS_INPUTS = build/loop_range_eco/inputs.sha256 constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/views.tcl
LOOP_RANGE_VIEWS_RESULT = $(LOOP_RANGE_VIEWS)/views/cygnus_demod_shift.sdc
LOOP_RANGE_VIEWS_RUN = rm -rf $(LOOP_RANGE_VIEWS)/views && ln -sfn ../loop_range_eco $(LOOP_RANGE_VIEWS)/eco && \
  $(foreach task,slow fast func shift,BUILD_DIR=$(LOOP_RANGE_VIEWS) VIEW_TASK=$(task) $(PNR_RUN) flow/views.tcl &&) \
  $(VIEWS_STAMP) $(addprefix $(LOOP_RANGE_VIEWS)/views/cygnus_demod,.lef _slow.lib _fast.lib) && \
  cp build/loop_range_eco/cygnus_demod.gds build/loop_range_eco/cygnus_demod.def $(LOOP_RANGE_VIEWS)/views/

.PHONY: loop-range-views loop-range-handoff

loop-range-views: loop-range-eco
	$(call stage,loop_range_views,$(LOOP_RANGE_VIEWS_INPUTS),$(LOOP_RANGE_VIEWS_RESULT),$(LOOP_RANGE_VIEWS_RUN))

loop-range-handoff: loop-range-views
	mkdir -p views/loop_range
	cp $(addprefix $(LOOP_RANGE_VIEWS)/views/cygnus_demod,.lef _slow.lib _fast.lib) views/loop_range/

# Checks of release 1.1
#
# Our own checks on the ECO's database (the patched RTL for the reset check), equivalence of its
# netlist with the patched RTL, and the probe check on the patched bench.
LOOP_RANGE_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1].split()[0] for p in json.load(open("eco/loop_range/design.json"))["bench"]["plusargs"]))')

.PHONY: loop-range-checks loop-range-own-checks loop-range-eq loop-range-probes loop-range-bench-signoff

loop-range-checks: loop-range-own-checks loop-range-eq loop-range-probes loop-range-replay loop-range-replay-bad

loop-range-own-checks: loop-range-eco
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=loop_range_eco CHECK_RTL_ROOT=$(LOOP_RANGE_SRC)

loop-range-eq: loop-range-eco
	$(MAKE) --no-print-directory build/checks/loop_range_eco/cygnus_demod.v CHECK_STAGE=loop_range_eco
	$(LOOP_RANGE_EQ_RUN) build/checks/loop_range_eco/cygnus_demod.v

loop-range-probes: loop-range-src $(CHECK_MODELS)
	@python3 scripts/probe_check.py --design eco/loop_range/design.json --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs $(LOOP_RANGE_BENCH_RUNS) $(MEET_RUNS) --out build/checks/loop_range_probes

# The bench, coverage and mutants on the patched RTL, as CI runs them
loop-range-bench-signoff: loop-range-src
	signoff run signoff/cygnus_demod_loop_range.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_loop_range

# The patched model's own checks, on the vectors made from it
.PHONY: loop-range-model-check

loop-range-model-check: loop-range-src
	python3 $(LOOP_RANGE_SRC)/tests/model/search_coverage.py
	python3 $(LOOP_RANGE_SRC)/tests/model/check_model.py

# Release 1.0's RTL and model on the upper_limit stimulus, which must reach the symbol queue's overflow
#
# The build is in Verilator, because the simulator does not stop on the RTL's concurrent assertions. The
# -bad target runs the patched RTL, whose queue must not overflow, so the replay must fail there.
LOOP_RANGE_REPLAY = build/loop_range_replay

.PHONY: loop-range-replay loop-range-replay-bad

loop-range-replay: loop-range-src
	@$(MAKE) --no-print-directory -s $(CHECK_MODELS)
	@python3 eco/loop_range/replay.py --models $(CHECK_MODELS) --out $(LOOP_RANGE_REPLAY)

loop-range-replay-bad: loop-range-src
	@$(MAKE) --no-print-directory -s $(CHECK_MODELS)
	@sh scripts/expect_fail.sh loop_range_replay 'ended without the overflow assertion' $(LOOP_RANGE_REPLAY)/patched_rtl.log \
	  python3 eco/loop_range/replay.py --rtl $(LOOP_RANGE_SRC)/rtl --models $(CHECK_MODELS) --out $(LOOP_RANGE_REPLAY)/patched_rtl
