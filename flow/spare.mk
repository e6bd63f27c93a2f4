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

# Hand-off views of release 3.1, written by flow/views.tcl from the spare stage's database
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
	mkdir -p views/spare
	cp $(addprefix $(FAST)/spare_views/cygnus_demod,.lef _slow.lib _fast.lib) views/spare/

# Checks of release 3.1: the spare check and its faulty input, our own checks on its final database
# as on release 3.0's, the chain cover's faulty input there, the port report and equivalence
SPARE_CHECK_VARS = CHECK_STAGE=fast/spare CHECK_DESIGN=designs/fast.json \
  CHECK_FLOORPLAN=$(FAST)/floorplan/cygnus_demod.def CHECK_CHAINS=$(FAST)/place/scan_chains.txt

spare-checks: spare-check spare-check-bad spare-own-checks spare-chain-check-bad spare-port-report spare-eq spare-net-diff

# Nets of release 3.0 that the spare stage rewired, read from the two DEFs (a report)
spare-net-diff: spare
	@python3 scripts/net_diff.py $(FAST)/eco/cygnus_demod.def $(FAST)/spare/cygnus_demod.def > $(FAST)/spare/net_diff.txt \
	  || { cat $(FAST)/spare/net_diff.txt; exit 1; }
	@head -1 $(FAST)/spare/net_diff.txt

spare-own-checks: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory own-checks $(SPARE_CHECK_VARS)

# One design register of release 3.0 left off its chain in a copy of the chain file
spare-chain-check-bad: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory check-scan-cover-bad $(SPARE_CHECK_VARS)

spare-port-report: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory port-report CHECK_STAGE=fast/spare

spare-eq: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory build/checks/fast/spare/cygnus_demod.v CHECK_STAGE=fast/spare
	$(FAST_EQ_RUN) build/checks/fast/spare/cygnus_demod.v

# The record's picture: release 3.1's cells with each island boxed (red: tile, blue: register block)
.PHONY: spare-picture
spare-picture: spare-check
	PICTURE_DEF=$(FAST)/spare/cygnus_demod.def PICTURE_PNG=$(FAST)/spare/spare_islands.png PICTURE_DIE=1 \
	  PICTURE_RESOLUTION=0.1 $(PICTURE_RUN) flow/picture.tcl > $(FAST)/spare/picture.log 2>&1
	python3 scripts/spare_picture.py $(SPARE_CHECK)/islands.tsv $(FAST)/spare/spare_islands.png runs/spare_islands.png

# Release 3.1 against release 3.0, from the two sign-offs' reports (make signoff's by default), our
# clock and port reports on both final databases, and the routing logs. The record's copy is made
# with SPARE_COMPARE_OUT=runs/spare_compare.rst.
SPARE_COMPARE_REPORTS ?= build/signoff/cygnus_demod-fast/report.json build/signoff/cygnus_demod-spare/report.json
SPARE_COMPARE_OUT ?= $(FAST)/spare/compare.rst
.PHONY: spare-compare
spare-compare: spare
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory check-clock-report port-report CHECK_STAGE=fast/eco > $(FAST)/spare/compare_eco.log
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory check-clock-report port-report CHECK_STAGE=fast/spare > $(FAST)/spare/compare_spare.log
	python3 scripts/spare_compare.py --reports $(SPARE_COMPARE_REPORTS) \
	  --clock build/checks/fast/eco/clock_report build/checks/fast/spare/clock_report \
	  --ports build/checks/fast/eco/port_report build/checks/fast/spare/port_report \
	  --route-logs $(FAST)/route/route.log $(FAST)/spare/spare.log --out $(SPARE_COMPARE_OUT)
