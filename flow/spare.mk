# Release 3.1: spare cells in release 3.0's routed layout, as an ECO stage on its final database
#
# flow/spare.tcl runs with the grade's settings on build/fast/eco and writes build/fast/spare.

SPARE_INPUTS = $(FAST)/eco/inputs.sha256 constraints/func.sdc $(FAST_STAGE_SCRIPTS) flow/spare.tcl flow/finish_gds.py
SPARE_CHECK = $(FAST)/spare/check

.PHONY: spare spare-check spare-check-bad

spare: fast-eco
	$(call stage,fast/spare,$(SPARE_INPUTS),$(FAST)/spare/cygnus_demod.gds,$(FAST_RUN) flow/spare.tcl && $(GDS_RUN) $(FAST)/spare/cygnus_demod.def $(FAST)/spare/cygnus_demod.gds)

$(SPARE_CHECK)/cells.tsv: $(FAST)/spare/cygnus_demod.gds scripts/spare_dump.tcl
	SPARE_DB=$(FAST)/spare/cygnus_demod.odb SPARE_OUT=$(SPARE_CHECK) $(PNR_RUN) scripts/spare_dump.tcl > $(SPARE_CHECK).log 2>&1

# Islands by kind and master, no fractional drive, inputs tied, and the 20 um bound
spare-check: spare
	@$(MAKE) --no-print-directory $(SPARE_CHECK)/cells.tsv
	python3 scripts/spare_check.py $(SPARE_CHECK)

# The corner island at the north-west left out: cells there are then over 20 um from a spare
spare-check-bad: spare
	@$(MAKE) --no-print-directory $(SPARE_CHECK)/cells.tsv
	@sh scripts/expect_fail.sh spare_check 'from the nearest spare' $(SPARE_CHECK)/bad.log \
	  python3 scripts/spare_check.py $(SPARE_CHECK) --drop spare_x00y08
