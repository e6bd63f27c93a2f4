# Release 2.0: release 1.1's synthesized netlist laid out afresh in the compact outline
#
# The same stage scripts run with flow/compact.tcl's settings and write under build/compact.

COMPACT = build/compact
COMPACT_RUN = FLOW_SETTINGS=flow/compact.tcl $(PNR_RUN)
COMPACT_SCRIPTS = $(FLOW_SCRIPTS) flow/compact.tcl
COMPACT_STAGE_SCRIPTS = $(STAGE_SCRIPTS) flow/compact.tcl

COMPACT_FLOORPLAN_INPUTS = $(LOOP_RANGE_SYNTH_RESULT) constraints/func.sdc $(COMPACT_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl \
  views/loop_range/cygnus_demod.lef
COMPACT_PLACE_INPUTS = $(COMPACT)/floorplan/inputs.sha256 constraints/func.sdc $(COMPACT_SCRIPTS) flow/place.tcl
COMPACT_CTS_INPUTS = $(COMPACT)/place/inputs.sha256 constraints/func.sdc $(COMPACT_STAGE_SCRIPTS) flow/cts.tcl
COMPACT_ROUTE_INPUTS = $(COMPACT)/cts/inputs.sha256 constraints/func.sdc $(COMPACT_STAGE_SCRIPTS) flow/route.tcl
COMPACT_FINISH_INPUTS = $(COMPACT)/route/inputs.sha256 flow/finish_gds.py flow/finish_picture.tcl
COMPACT_ECO_INPUTS = $(COMPACT)/finish/inputs.sha256 constraints/func.sdc $(COMPACT_STAGE_SCRIPTS) flow/eco.tcl flow/finish_gds.py
COMPACT_VIEWS_INPUTS = $(COMPACT)/eco/inputs.sha256 constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/compact.tcl \
  flow/views.tcl

COMPACT_FINISH_RUN = cp $(COMPACT)/route/cygnus_demod.odb $(COMPACT)/route/cygnus_demod.def $(COMPACT)/finish/ && \
  $(GDS_RUN) $(COMPACT)/finish/cygnus_demod.def $(COMPACT)/finish/cygnus_demod.gds && \
  PICTURE_DEF=$(COMPACT)/finish/cygnus_demod.def PICTURE_PNG=$(COMPACT)/finish/cygnus_demod.png $(PICTURE_RUN) flow/finish_picture.tcl
COMPACT_VIEWS_RUN = $(foreach task,slow fast func shift,VIEW_TASK=$(task) $(COMPACT_RUN) flow/views.tcl &&) \
  $(VIEWS_STAMP) $(addprefix $(COMPACT)/views/cygnus_demod,.lef _slow.lib _fast.lib) && \
  cp $(COMPACT)/eco/cygnus_demod.gds $(COMPACT)/eco/cygnus_demod.def $(COMPACT)/views/

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-finish compact-eco compact-views \
  compact-handoff compact-picture compact-congestion compact-congestion-bad

compact-floorplan: loop-range-synth
	$(call stage,compact/floorplan,$(COMPACT_FLOORPLAN_INPUTS),$(COMPACT)/floorplan/cygnus_demod.def,$(COMPACT_RUN) flow/floorplan.tcl)

compact-place: compact-floorplan
	$(call stage,compact/place,$(COMPACT_PLACE_INPUTS),$(COMPACT)/place/cygnus_demod.def,$(COMPACT_RUN) flow/place.tcl)

compact-cts: compact-place
	$(call stage,compact/cts,$(COMPACT_CTS_INPUTS),$(COMPACT)/cts/cygnus_demod.def,$(COMPACT_RUN) flow/cts.tcl)

compact-route: compact-cts
	$(call stage,compact/route,$(COMPACT_ROUTE_INPUTS),$(COMPACT)/route/cygnus_demod.def,$(COMPACT_RUN) flow/route.tcl)

compact-finish: compact-route
	$(call stage,compact/finish,$(COMPACT_FINISH_INPUTS),$(COMPACT)/finish/cygnus_demod.gds,$(COMPACT_FINISH_RUN))

compact-eco: compact-finish
	$(call stage,compact/eco,$(COMPACT_ECO_INPUTS),$(COMPACT)/eco/cygnus_demod.gds,$(COMPACT_RUN) flow/eco.tcl && $(GDS_RUN) $(COMPACT)/eco/cygnus_demod.def $(COMPACT)/eco/cygnus_demod.gds)

compact-views: compact-eco
	$(call stage,compact/views,$(COMPACT_VIEWS_INPUTS),$(COMPACT)/views/cygnus_demod_shift.sdc,$(COMPACT_VIEWS_RUN))

compact-handoff: compact-views
	mkdir -p views/compact
	cp $(addprefix $(COMPACT)/views/cygnus_demod,.lef _slow.lib _fast.lib) views/compact/

compact-picture: compact-place
	PICTURE_DEF=$(COMPACT)/place/cygnus_demod.def PICTURE_PNG=$(COMPACT)/place/cygnus_demod.png $(PICTURE_RUN) flow/picture.tcl \
	  > $(COMPACT)/place/picture.log 2>&1

# Checks of release 2.0
#
# Our own checks on the final database (the patched RTL for the reset check), the port report,
# equivalence of its netlist with the patched RTL, and the floorplan check on the compact outline.
.PHONY: compact-checks compact-own-checks compact-port-report compact-eq compact-lock compact-early-signoff

compact-checks: compact-own-checks compact-port-report compact-eq check-floorplan-compact check-floorplan-compact-bad

compact-own-checks: compact-eco
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=compact/eco CHECK_RTL_ROOT=$(LOOP_RANGE_SRC) \
	  CHECK_FLOORPLAN=$(COMPACT)/floorplan/cygnus_demod.def CHECK_CHAINS=$(COMPACT)/place/scan_chains.txt

compact-port-report: compact-eco
	$(MAKE) --no-print-directory port-report CHECK_STAGE=compact/eco

compact-eq: compact-eco
	$(MAKE) --no-print-directory build/checks/compact/eco/cygnus_demod.v CHECK_STAGE=compact/eco
	$(COMPACT_EQ_RUN) build/checks/compact/eco/cygnus_demod.v

# CI's part: the lock, and the early sign-off on the placed layout
compact-lock:
	signoff run signoff/cygnus_demod_compact.toml --only lock --out build/signoff_ci_compact

compact-early-signoff: compact-place
	signoff run signoff/cygnus_demod_compact.toml --early $(COMPACT)/place/cygnus_demod.def --out build/signoff_early_compact

# Floorplan check of the compact outline
#
# The -bad target gives the check release 1.0's floorplan, which must fail the outline, and a copy of
# the compact floorplan with the middle bank of the west column 0.12 um higher, which must fail the
# bank pitch and the M4 tracks.
COMPACT_CHECK_BAD = $(COMPACT)/checks/bad
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --derivative flow/compact.tcl --signoff signoff/cygnus_demod_compact.toml \
  --placed $(COMPACT)/place/cygnus_demod.def --chains $(COMPACT)/place/scan_chains.txt

.PHONY: check-floorplan-compact check-floorplan-compact-bad

check-floorplan-compact: compact-place
	$(COMPACT_FLOORPLAN_CHECK) --floorplan $(COMPACT)/floorplan/cygnus_demod.def

check-floorplan-compact-bad: compact-place floorplan
	@mkdir -p $(COMPACT_CHECK_BAD)
	@sh scripts/expect_fail.sh outline 'FAIL outline: .*die planned [0-9.]+ x [0-9.]+ um' $(COMPACT_CHECK_BAD)/release_floorplan.log \
	  $(COMPACT_FLOORPLAN_CHECK) --floorplan build/floorplan/cygnus_demod.def
	@awk '/^UNITS DISTANCE MICRONS/ {dbu = $$4} /^ *- u_symbol_buffer\.u_bank\\\[1\\\]\.u_macro fakeram_256x64 / {$$8 += 0.12 * dbu} {print}' \
	  $(COMPACT)/floorplan/cygnus_demod.def > $(COMPACT_CHECK_BAD)/bank_lifted.def
	@if cmp -s $(COMPACT)/floorplan/cygnus_demod.def $(COMPACT_CHECK_BAD)/bank_lifted.def; then \
	  echo "FAIL buffer_columns-bad: no bank u_bank[1] to move in $(COMPACT)/floorplan/cygnus_demod.def"; exit 1; fi
	@sh scripts/expect_fail.sh buffer_columns 'the bank pitch of [0-9.]+ um expected.*M4 pins of u_symbol_buffer\.u_bank\[1\]\.u_macro off' \
	  $(COMPACT_CHECK_BAD)/bank_lifted.log $(COMPACT_FLOORPLAN_CHECK) --floorplan $(COMPACT_CHECK_BAD)/bank_lifted.def

# Global-route congestion by region against release 1.0's, with a map of each at the same scale
compact-congestion: compact-route route
	@$(CONGESTION_RUN) --release 2.0 --settings flow/compact.tcl $(call congestion_inputs,$(COMPACT)/route) \
	  --out $(COMPACT)/congestion/release_2_0
	@$(CONGESTION_RUN) --release 1.0 $(call congestion_inputs,build/route) --out $(COMPACT)/congestion/release_1_0
	@python3 scripts/congestion.py compare $(COMPACT)/congestion/release_1_0 $(COMPACT)/congestion/release_2_0 \
	  --out $(COMPACT)/congestion/congestion.rst

# The clock tree stage's database, which has no global route, and release 1.0's regions on release
# 2.0's DEF
compact-congestion-bad: compact-route
	@sh scripts/expect_fail.sh congestion 'holds no global route' $(COMPACT)/congestion/bad/no_route.log \
	  $(CONGESTION_RUN) --release 2.0 --settings flow/compact.tcl --database $(COMPACT)/cts/cygnus_demod.odb \
	  --def $(COMPACT)/cts/cygnus_demod.def --out $(COMPACT)/congestion/bad/no_route
	@sh scripts/expect_fail.sh congestion 'region list does not match the DEF' $(COMPACT)/congestion/bad/regions.log \
	  $(CONGESTION_RUN) --release 2.0 $(call congestion_inputs,$(COMPACT)/route) --out $(COMPACT)/congestion/bad/regions

# Pictures of the floorplan record (runs/compact_floorplan.rst): the placement and the congestion maps
.PHONY: compact-record-pictures
compact-record-pictures: compact-picture compact-congestion
	convert $(COMPACT)/place/cygnus_demod.png -resize 640x -colors 64 \
	  -set comment "generated by make compact-record-pictures from release 2.0's placement" runs/compact_place.png
	convert $(COMPACT)/congestion/release_2_0/congestion_map.png -colors 64 \
	  -set comment "generated by make compact-record-pictures by scripts/congestion.py" runs/compact_congestion.png
	convert $(COMPACT)/congestion/release_1_0/congestion_map.png -colors 64 \
	  -set comment "generated by make compact-record-pictures by scripts/congestion.py" runs/release_1_0_congestion.png


# The core tree's branches behind each clock gate on the final database at SS, for the clock
# trees' record (runs/compact_clock_trees.rst); a report that judges nothing
.PHONY: compact-clock-gates compact-clock-gates-bad
compact-clock-gates: compact-eco
	$(MAKE) --no-print-directory clock-gates CHECK_STAGE=compact/eco

# The report's reader on its own record cut short before its end line, which it must fail
compact-clock-gates-bad: compact-clock-gates
	@mkdir -p $(CHECK_BAD)
	@grep -v '^end' build/checks/compact/eco/clock_gates_SS.tsv > $(CHECK_BAD)/clock_gates_cut.tsv
	@sh scripts/expect_fail.sh 'clock gates' 'record incomplete' $(CHECK_BAD)/clock_gates_cut.log \
	  python3 scripts/clock_gates.py $(CHECK_BAD)/clock_gates_cut.tsv

# Release 2.0's fallback floorplan, three columns of two buffer banks (design review, finding C2)
#
# The same stage scripts with flow/compact_fallback.tcl, under build/compact_fallback, through
# detailed routing, to compare with release 2.0 at placement and global route: placed timing, the
# congestion by region against release 2.0's, and a picture of the placement. No release uses it.
FALLBACK = build/compact_fallback
FALLBACK_RUN = FLOW_SETTINGS=flow/compact_fallback.tcl $(PNR_RUN)
FALLBACK_SCRIPTS = $(COMPACT_SCRIPTS) flow/compact_fallback.tcl
FALLBACK_STAGE_SCRIPTS = $(COMPACT_STAGE_SCRIPTS) flow/compact_fallback.tcl

.PHONY: fallback-floorplan fallback-place fallback-cts fallback-route fallback-congestion fallback-picture \
  check-floorplan-fallback compact-fallback

fallback-floorplan: loop-range-synth
	$(call stage,compact_fallback/floorplan,$(COMPACT_FLOORPLAN_INPUTS) flow/compact_fallback.tcl,$(FALLBACK)/floorplan/cygnus_demod.def,$(FALLBACK_RUN) flow/floorplan.tcl)

fallback-place: fallback-floorplan
	$(call stage,compact_fallback/place,$(FALLBACK)/floorplan/inputs.sha256 constraints/func.sdc $(FALLBACK_SCRIPTS) flow/place.tcl,$(FALLBACK)/place/cygnus_demod.def,$(FALLBACK_RUN) flow/place.tcl)

fallback-cts: fallback-place
	$(call stage,compact_fallback/cts,$(FALLBACK)/place/inputs.sha256 constraints/func.sdc $(FALLBACK_STAGE_SCRIPTS) flow/cts.tcl,$(FALLBACK)/cts/cygnus_demod.def,$(FALLBACK_RUN) flow/cts.tcl)

fallback-route: fallback-cts
	$(call stage,compact_fallback/route,$(FALLBACK)/cts/inputs.sha256 constraints/func.sdc $(FALLBACK_STAGE_SCRIPTS) flow/route.tcl,$(FALLBACK)/route/cygnus_demod.def,$(FALLBACK_RUN) flow/route.tcl)

fallback-congestion: fallback-route compact-route
	@$(CONGESTION_RUN) --release 2.0-fallback --settings flow/compact_fallback.tcl $(call congestion_inputs,$(FALLBACK)/route) \
	  --out $(FALLBACK)/congestion/fallback
	@$(CONGESTION_RUN) --release 2.0 --settings flow/compact.tcl $(call congestion_inputs,$(COMPACT)/route) \
	  --out $(FALLBACK)/congestion/release_2_0
	@python3 scripts/congestion.py compare $(FALLBACK)/congestion/release_2_0 $(FALLBACK)/congestion/fallback \
	  --out $(FALLBACK)/congestion/congestion.rst

fallback-picture: fallback-place
	PICTURE_DEF=$(FALLBACK)/place/cygnus_demod.def PICTURE_PNG=$(FALLBACK)/place/cygnus_demod.png $(PICTURE_RUN) flow/picture.tcl \
	  > $(FALLBACK)/place/picture.log 2>&1

# The floorplan check with the fallback's settings. The check holds release 2.0's two columns of three,
# so it fails the fallback's columns; the target keeps its output and fails only if the check did not
# run to its summary line.
check-floorplan-fallback: fallback-place
	@python3 scripts/check_floorplan.py --derivative flow/compact_fallback.tcl --signoff signoff/cygnus_demod_compact.toml \
	  --placed $(FALLBACK)/place/cygnus_demod.def --chains $(FALLBACK)/place/scan_chains.txt \
	  --floorplan $(FALLBACK)/floorplan/cygnus_demod.def > $(FALLBACK)/floorplan_check.log 2>&1 || true
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FALLBACK)/floorplan_check.log > /dev/null || \
	  { tail -5 $(FALLBACK)/floorplan_check.log; echo "FAIL: the floorplan check did not finish on the fallback"; exit 1; }
	@grep -E '^FAIL|^[0-9]+ passed' $(FALLBACK)/floorplan_check.log

# The pictures of the fallback's record (runs/compact_fallback.rst)
.PHONY: fallback-record-pictures
fallback-record-pictures: fallback-picture fallback-congestion
	convert $(FALLBACK)/place/cygnus_demod.png -resize 640x -colors 64 \
	  -set comment "generated by make fallback-record-pictures from the fallback floorplan's placement" runs/compact_fallback_place.png
	convert $(FALLBACK)/congestion/fallback/congestion_map.png -colors 64 \
	  -set comment "generated by make fallback-record-pictures by scripts/congestion.py" runs/compact_fallback_congestion.png

compact-fallback: fallback-route fallback-record-pictures check-floorplan-fallback
