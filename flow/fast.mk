# The 870 ps grade's layout flow: release 3.3's RTL synthesized at the grade's period and laid out in
# release 2.0's outline, with every pin where release 2.0's abstract has it
#
# The same stage scripts run with flow/fast.tcl's settings, which build on flow/compact.tcl's, and
# write under build/fast.

FAST = build/fast
fast_setting = $(shell sed -n 's/^set $(1) \([0-9][0-9]*\)$$/\1/p' flow/fast.tcl)
FAST_PERIOD_PS := $(call fast_setting,core_period_ps)
FAST_LOOP_MARGIN_PS := $(call fast_setting,synthesis_loop_margin_ps)
ifeq ($(FAST_PERIOD_PS)$(FAST_LOOP_MARGIN_PS),)
$(error flow/fast.tcl sets no core_period_ps or synthesis_loop_margin_ps)
endif
FAST_RUN = FLOW_SETTINGS=flow/fast.tcl $(PNR_RUN)
FAST_SCRIPTS = $(FLOW_SCRIPTS) flow/compact.tcl flow/fast.tcl
FAST_STAGE_SCRIPTS = $(STAGE_SCRIPTS) flow/compact.tcl flow/fast.tcl

# Synthesis sees the period and the timing loop's margin alone of the grade's settings. The timing
# loop's registers must meet in synthesis's own timing before the netlist is laid out.
FAST_SYNTH_INPUTS = $(LANE_RESET_RTL) constraints/func.sdc tools/synth.tcl tools/loop_report.tcl tools/tools.mk \
  scripts/loop_slack.py build/fast_synth/settings.txt
FAST_SYNTH_RESULT = build/fast_synth/cygnus_demod.v
FAST_SYNTH_RUN = $(FAST_SYNTH_COMMAND) build/fast_synth constraints/func.sdc $(LANE_RESET_RTL) && \
  $(call loop_report_at,$(FAST_PERIOD_PS)) build/fast_synth/cygnus_demod.v constraints/func.sdc build/fast_synth/timing_loop.txt && \
  python3 scripts/loop_slack.py build/fast_synth/timing_loop.txt

.PHONY: fast-synth fast-loop-slack-bad

fast-synth: lane-reset-src
	@mkdir -p build/fast_synth && echo "period $(FAST_PERIOD_PS) loop_margin $(FAST_LOOP_MARGIN_PS)" > build/fast_synth/settings.txt
	$(call stage,fast_synth,$(FAST_SYNTH_INPUTS),$(FAST_SYNTH_RESULT),$(FAST_SYNTH_RUN))
	@python3 scripts/loop_slack.py build/fast_synth/timing_loop.txt

# The same RTL synthesized at release 1.x's 941 ps with no loop margin, timed at the grade's period
LOOP_SLACK_BAD_SYNTH = build/loop_slack_bad_synth
LOOP_SLACK_BAD_INPUTS = $(LANE_RESET_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk

fast-loop-slack-bad: lane-reset-src
	$(call stage,loop_slack_bad_synth,$(LOOP_SLACK_BAD_INPUTS),$(LOOP_SLACK_BAD_SYNTH)/cygnus_demod.v,$(SYNTH_COMMAND) $(LOOP_SLACK_BAD_SYNTH) constraints/func.sdc $(LANE_RESET_RTL))
	@mkdir -p $(FAST)/checks/bad
	@$(call loop_report_at,$(FAST_PERIOD_PS)) $(LOOP_SLACK_BAD_SYNTH)/cygnus_demod.v constraints/func.sdc $(FAST)/checks/bad/timing_loop_release.txt \
	  > $(FAST)/checks/bad/timing_loop_release.log 2>&1
	@sh scripts/expect_fail.sh loop_slack 'at 870 ps, worst setup slack integ -' $(FAST)/checks/bad/loop_slack.log \
	  python3 scripts/loop_slack.py $(FAST)/checks/bad/timing_loop_release.txt

FAST_FLOORPLAN_INPUTS = $(FAST_SYNTH_RESULT) constraints/func.sdc $(FAST_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl \
  views/compact/cygnus_demod.lef
FAST_PLACE_INPUTS = $(FAST)/floorplan/inputs.sha256 constraints/func.sdc $(FAST_SCRIPTS) flow/place.tcl
FAST_CTS_INPUTS = $(FAST)/place/inputs.sha256 constraints/func.sdc $(FAST_STAGE_SCRIPTS) flow/cts.tcl
FAST_ROUTE_INPUTS = $(FAST)/cts/inputs.sha256 constraints/func.sdc $(FAST_STAGE_SCRIPTS) flow/route.tcl
FAST_FINISH_INPUTS = $(FAST)/route/inputs.sha256 flow/finish_gds.py flow/finish_picture.tcl
FAST_ECO_INPUTS = $(FAST)/finish/inputs.sha256 constraints/func.sdc $(FAST_STAGE_SCRIPTS) flow/eco.tcl flow/finish_gds.py
FAST_VIEWS_INPUTS = $(FAST)/eco/inputs.sha256 constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/compact.tcl \
  flow/fast.tcl flow/views.tcl

FAST_FINISH_RUN = cp $(FAST)/route/cygnus_demod.odb $(FAST)/route/cygnus_demod.def $(FAST)/finish/ && \
  $(GDS_RUN) $(FAST)/finish/cygnus_demod.def $(FAST)/finish/cygnus_demod.gds && \
  PICTURE_DEF=$(FAST)/finish/cygnus_demod.def PICTURE_PNG=$(FAST)/finish/cygnus_demod.png $(PICTURE_RUN) flow/finish_picture.tcl
FAST_VIEWS_RUN = $(foreach task,slow fast func shift,VIEW_TASK=$(task) $(FAST_RUN) flow/views.tcl &&) \
  $(VIEWS_STAMP) $(addprefix $(FAST)/views/cygnus_demod,.lef _slow.lib _fast.lib) && \
  cp $(FAST)/eco/cygnus_demod.gds $(FAST)/eco/cygnus_demod.def $(FAST)/views/

.PHONY: fast-floorplan fast-place fast-cts fast-route fast-finish fast-eco fast-views fast-handoff fast-picture

fast-floorplan: fast-synth
	$(call stage,fast/floorplan,$(FAST_FLOORPLAN_INPUTS),$(FAST)/floorplan/cygnus_demod.def,$(FAST_RUN) flow/floorplan.tcl)

fast-place: fast-floorplan
	$(call stage,fast/place,$(FAST_PLACE_INPUTS),$(FAST)/place/cygnus_demod.def,$(FAST_RUN) flow/place.tcl)

fast-cts: fast-place
	$(call stage,fast/cts,$(FAST_CTS_INPUTS),$(FAST)/cts/cygnus_demod.def,$(FAST_RUN) flow/cts.tcl)

fast-route: fast-cts
	$(call stage,fast/route,$(FAST_ROUTE_INPUTS),$(FAST)/route/cygnus_demod.def,$(FAST_RUN) flow/route.tcl)

fast-finish: fast-route
	$(call stage,fast/finish,$(FAST_FINISH_INPUTS),$(FAST)/finish/cygnus_demod.gds,$(FAST_FINISH_RUN))

fast-eco: fast-finish
	$(call stage,fast/eco,$(FAST_ECO_INPUTS),$(FAST)/eco/cygnus_demod.gds,$(FAST_RUN) flow/eco.tcl && $(GDS_RUN) $(FAST)/eco/cygnus_demod.def $(FAST)/eco/cygnus_demod.gds)

fast-views: fast-eco
	$(call stage,fast/views,$(FAST_VIEWS_INPUTS),$(FAST)/views/cygnus_demod_shift.sdc,$(FAST_VIEWS_RUN))

fast-handoff: fast-views
	mkdir -p views/fast
	cp $(addprefix $(FAST)/views/cygnus_demod,.lef _slow.lib _fast.lib) views/fast/

fast-picture: fast-place
	PICTURE_DEF=$(FAST)/place/cygnus_demod.def PICTURE_PNG=$(FAST)/place/cygnus_demod.png $(PICTURE_RUN) flow/picture.tcl \
	  > $(FAST)/place/picture.log 2>&1

.PHONY: fast-lock fast-early-signoff

# CI's part: the lock, and the early sign-off on the placed layout
fast-lock:
	signoff run $(LANE_RESET_SIGNOFF) --only lock --out build/signoff_ci_fast

fast-early-signoff: fast-place
	signoff run $(LANE_RESET_SIGNOFF) --early $(FAST)/place/cygnus_demod.def --out build/signoff_early_fast

# Checks of the layout before the spare stage
#
# Our own checks on the ECO round's database with the grade's settings and release 3.3's design file,
# the port report, equivalence of its netlist with the patched RTL, the floorplan and probe checks,
# the grade's vectors, and the clock stops and meet sweep across the core periods.
.PHONY: fast-checks fast-own-checks fast-port-report fast-eq fast-clock-gates

fast-checks: fast-own-checks fast-port-report fast-eq check-floorplan-fast check-floorplan-fast-bad fast-probes \
  fast-probes-bad fast-cases fast-cases-bad period-sweep period-sweep-bad period-sweep-alive-bad fast-loop-slack-bad

fast-own-checks: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory own-checks CHECK_STAGE=fast/eco \
	  CHECK_DESIGN=$(LANE_RESET_DESIGN) CHECK_ID=$(LANE_RESET_ID) CHECK_FLOORPLAN=$(FAST)/floorplan/cygnus_demod.def CHECK_CHAINS=$(FAST)/place/scan_chains.txt

fast-port-report: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory port-report CHECK_STAGE=fast/eco

fast-eq: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory build/checks/fast/eco/cygnus_demod.v CHECK_STAGE=fast/eco
	$(FAST_EQ_RUN) build/checks/fast/eco/cygnus_demod.v

fast-clock-gates: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory clock-gates CHECK_STAGE=fast/eco

# Worst setup slack by class at SS at placement, after global route and after the ECO round
.PHONY: fast-class-slack
fast-class-slack: fast-eco
	@for stage in place/cygnus_demod route/2_repaired eco/cygnus_demod; do \
	  FLOW_SETTINGS=flow/fast.tcl python3 scripts/class_slack.py --database $(FAST)/$$stage.odb --run "$(CHECK_PNR_RUN)" \
	    --out build/checks/fast/class_slack/$$(dirname $$stage) || exit 1; done
