# Release 1.1: the timing loop's narrower range, as a functional ECO on release 1.0's routed layout
#
# The patches apply to a copy of the RTL, the bench and the model in build/loop_range_src, and the
# vectors are made again there from the patched model. The frozen sources stay as they are.

LOOP_RANGE_PATCHES = $(wildcard eco/loop_range/rtl.patch eco/loop_range/model.patch eco/loop_range/bench.patch)
LOOP_RANGE_SRC = build/loop_range_src
LOOP_RANGE_SRC_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.json tb/models/*.sv tests/model/*.py)) \
  $(LOOP_RANGE_PATCHES) eco/loop_range/eco.mk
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
LOOP_RANGE_SYNTH_INPUTS = build/loop_range_src/inputs.sha256 constraints/func.sdc tools/synth.tcl tools/tools.mk
LOOP_RANGE_SYNTH_RESULT = build/loop_range_synth/cygnus_demod.v

.PHONY: loop-range-synth

loop-range-synth: loop-range-src
	$(call stage,loop_range_synth,$(LOOP_RANGE_SYNTH_INPUTS),$(LOOP_RANGE_SYNTH_RESULT),$(SYNTH_COMMAND) build/loop_range_synth constraints/func.sdc $(LOOP_RANGE_RTL))
