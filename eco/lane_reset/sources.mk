# Sources of release 3.3 and of the timing loop's formal tasks
#
# rtl/, tb/ and tests/model/ hold release 1.0's frozen sources. Each later change is a set of patches
# applied in order: release 1.1's loop range, release 3.2's ID and lanes_started event, and release
# 3.3's lane reset handshake. A copy is made again only when a source or a patch changes.

LOOP_RANGE_PATCHES = $(wildcard eco/loop_range/rtl.patch eco/loop_range/model.patch eco/loop_range/bench.patch)
LANE_RESET_PATCHES = $(LOOP_RANGE_PATCHES) eco/lanes_started/rtl.patch eco/lanes_started/bench.patch \
  eco/lane_reset/rtl.patch eco/lane_reset/bench.patch
FROZEN_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.json tb/models/*.sv tests/model/*.py))

# $(call patched_copy,DIR,PATCHES)
patched_copy = rm -rf $(1)/rtl $(1)/tb $(1)/tests && mkdir -p $(1)/tests && \
  cp -r rtl tb $(1)/ && cp -r tests/model $(1)/tests/ && \
  $(foreach patch,$(2),patch -d $(1) -p1 --no-backup-if-mismatch < $(patch) &&) \
  python3 $(1)/tests/model/make_cases.py --out $(1)/tests/cases

# Release 1.1's copy, which the timing loop's formal tasks read
LOOP_RANGE_SRC = build/loop_range_src
LOOP_RANGE_SRC_INPUTS = $(FROZEN_SOURCES) $(LOOP_RANGE_PATCHES)
LOOP_RANGE_SRC_RESULT = $(LOOP_RANGE_SRC)/tests/cases/workload/params.hex

# Release 3.2's copy, on which the faulty inputs of release 3.3's checks run
LANES_STARTED_PATCHES = $(LOOP_RANGE_PATCHES) eco/lanes_started/rtl.patch eco/lanes_started/bench.patch
LANES_STARTED_SRC = build/lanes_started_src
LANES_STARTED_SRC_INPUTS = $(FROZEN_SOURCES) $(LANES_STARTED_PATCHES)
LANES_STARTED_SRC_RESULT = $(LANES_STARTED_SRC)/tests/cases/workload/params.hex

# Release 3.3's copy: the design that is laid out and signed off
LANE_RESET_DESIGN = eco/lane_reset/design.json
LANE_RESET_SIGNOFF = signoff/cygnus_demod_lane_reset.toml
LANE_RESET_ID = 43474e33
LANE_RESET_SRC = build/lane_reset_src
LANE_RESET_SRC_INPUTS = $(FROZEN_SOURCES) $(LANE_RESET_PATCHES)
LANE_RESET_SRC_RESULT = $(LANE_RESET_SRC)/tests/cases/workload/params.hex
LANE_RESET_RTL = $(patsubst rtl/%,$(LANE_RESET_SRC)/rtl/%,$(RTL_FILES))

.PHONY: loop-range-src lanes-started-src lane-reset-src lane-reset-model-check

loop-range-src:
	$(call stage,loop_range_src,$(LOOP_RANGE_SRC_INPUTS),$(LOOP_RANGE_SRC_RESULT),$(call patched_copy,$(LOOP_RANGE_SRC),$(LOOP_RANGE_PATCHES)))

lanes-started-src:
	$(call stage,lanes_started_src,$(LANES_STARTED_SRC_INPUTS),$(LANES_STARTED_SRC_RESULT),$(call patched_copy,$(LANES_STARTED_SRC),$(LANES_STARTED_PATCHES)))

lane-reset-src:
	$(call stage,lane_reset_src,$(LANE_RESET_SRC_INPUTS),$(LANE_RESET_SRC_RESULT),$(call patched_copy,$(LANE_RESET_SRC),$(LANE_RESET_PATCHES)))

# The patched model's own checks, on the vectors made from it
lane-reset-model-check: lane-reset-src
	python3 $(LANE_RESET_SRC)/tests/model/search_coverage.py
	python3 $(LANE_RESET_SRC)/tests/model/check_model.py
