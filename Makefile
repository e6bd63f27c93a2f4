# Cygnus-DEMOD from RTL to the placed database
#
# A stage runs again only when the content of its inputs changes. build/STAGE/inputs.sha256 holds
# the hash that the stage last ran on, and a later stage counts that file among its inputs.

include tools/tools.mk
include flow/flow.mk

.PHONY: all synth floorplan place cts route finish picture check-floorplan check-floorplan-bad

all: place

ifndef PNR_RUN
$(error tools/tools.mk must set PNR_RUN, the router's command line for one Tcl script)
endif
ifndef SYNTH_RUN
$(error tools/tools.mk must set SYNTH_RUN, the command that writes $(SYNTH_RESULT))
endif

SYNTH_INPUTS ?= $(sort $(wildcard rtl/*.sv)) constraints/func.sdc tools/synth.tcl tools/tools.mk
SYNTH_RESULT ?= build/synth/cygnus_demod.v

# $(call stage,NAME,INPUTS,RESULT,COMMAND)
define stage
	@mkdir -p build/$(1)
	@[ -n "$(strip $(2))" ] && sums=$$(sha256sum $(2)) || { echo "$(1): inputs missing"; exit 1; }; \
	hash=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat build/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f build/$(1)/inputs.sha256; \
	  start=$$(date +%s); \
	  ( $(4) ) > build/$(1)/$(1).log 2>&1 || { tail -20 build/$(1)/$(1).log; echo "$(1): failed, see build/$(1)/$(1).log"; exit 1; }; \
	  [ -f $(3) ] || { echo "$(1): $(3) was not written"; exit 1; }; \
	  echo "$$hash" > build/$(1)/inputs.sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Stages
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_RESULT),$(SYNTH_RUN))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_RESULT),$(PNR_RUN) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_RESULT),$(PNR_RUN) flow/place.tcl)

cts route finish:
	@echo "$@: this stage is not written yet"
	@exit 1

# Picture and checks of the placed design
picture: place
	PICTURE_DEF=$(PLACE_RESULT) PICTURE_PNG=build/place/cygnus_demod.png $(PICTURE_RUN) flow/picture.tcl > build/place/picture.log 2>&1

check-floorplan: place
	python3 scripts/check_floorplan.py

check-floorplan-bad: place
	sh scripts/check_floorplan_bad.sh
