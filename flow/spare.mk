# Spare cells in the routed layout, as a stage after the ECO round (first used by release 3.1)
#
# flow/spare.tcl runs with the grade's settings on build/fast/eco and writes build/fast/spare, the
# final layout.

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

# Hand-off views, written by flow/views.tcl from the spare stage's database
SPARE_VIEWS_INPUTS = $(FAST)/spare/inputs.sha256 constraints/func.sdc constraints/shift.sdc flow/settings.tcl \
  flow/compact.tcl flow/fast.tcl flow/views.tcl
SPARE_VIEWS_RUN = $(foreach task,slow fast func shift,VIEW_TASK=$(task) VIEW_STAGE=spare VIEW_DIR=spare_views \
  $(FAST_RUN) flow/views.tcl &&) \
  $(VIEWS_STAMP) $(addprefix $(FAST)/spare_views/cygnus_demod,.lef _slow.lib _fast.lib) && \
  cp $(FAST)/spare/cygnus_demod.gds $(FAST)/spare/cygnus_demod.def $(FAST)/spare_views/

.PHONY: spare-views spare-handoff spare-checks spare-own-checks spare-chain-check-bad spare-port-report spare-eq spare-net-diff

spare-views: spare
	$(call stage,fast/spare_views,$(SPARE_VIEWS_INPUTS),$(FAST)/spare_views/cygnus_demod_shift.sdc,$(SPARE_VIEWS_RUN))

spare-handoff: spare-views
	mkdir -p views/lane_reset
	cp $(addprefix $(FAST)/spare_views/cygnus_demod,.lef _slow.lib _fast.lib) views/lane_reset/

# Checks of the final layout: the spare check and its faulty input, our own checks as on the ECO
# round's database, the chain cover's faulty input there, the port report and equivalence
SPARE_CHECK_VARS = CHECK_STAGE=fast/spare CHECK_DESIGN=$(LANE_RESET_DESIGN) CHECK_ID=$(LANE_RESET_ID) \
  CHECK_FLOORPLAN=$(FAST)/floorplan/cygnus_demod.def CHECK_CHAINS=$(FAST)/place/scan_chains.txt

spare-checks: spare-check spare-check-bad spare-own-checks spare-chain-check-bad spare-port-report spare-eq spare-net-diff

# Nets of the ECO round's layout that the spare stage rewired, read from the two DEFs (a report)
spare-net-diff: spare
	@python3 scripts/net_diff.py $(FAST)/eco/cygnus_demod.def $(FAST)/spare/cygnus_demod.def > $(FAST)/spare/net_diff.txt \
	  || { cat $(FAST)/spare/net_diff.txt; exit 1; }
	@head -1 $(FAST)/spare/net_diff.txt

spare-own-checks: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory own-checks $(SPARE_CHECK_VARS)

# One design register left off its chain in a copy of the chain file
spare-chain-check-bad: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory check-scan-cover-bad $(SPARE_CHECK_VARS)

spare-port-report: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory port-report CHECK_STAGE=fast/spare

spare-eq: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory build/checks/fast/spare/cygnus_demod.v CHECK_STAGE=fast/spare
	$(FAST_EQ_RUN) build/checks/fast/spare/cygnus_demod.v

# The cells with each spare island boxed (red: tile, blue: register block)
.PHONY: spare-picture
spare-picture: spare-check
	PICTURE_DEF=$(FAST)/spare/cygnus_demod.def PICTURE_PNG=$(FAST)/spare/spare_islands.png PICTURE_DIE=1 \
	  PICTURE_RESOLUTION=0.1 $(PICTURE_RUN) flow/picture.tcl > $(FAST)/spare/picture.log 2>&1
	python3 scripts/spare_picture.py $(SPARE_CHECK)/islands.tsv $(FAST)/spare/spare_islands.png $(FAST)/spare/spare_islands_boxed.png
