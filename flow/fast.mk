# Release 3.0: release 1.1's RTL synthesized at the 870 ps grade's period and laid out afresh in
# release 2.0's outline, with every pin where release 2.0's abstract has it
#
# The same stage scripts run with flow/fast.tcl's settings and write under build/fast.

FAST = build/fast
fast_setting = $(shell sed -n 's/^set $(1) \([0-9][0-9]*\)$$/\1/p' flow/fast.tcl)
FAST_PERIOD_PS := $(call fast_setting,core_period_ps)
FAST_LOOP_MARGIN_PS := $(call fast_setting,synthesis_loop_margin_ps)
ifeq ($(FAST_PERIOD_PS)$(FAST_LOOP_MARGIN_PS),)
$(error flow/fast.tcl sets no core_period_ps or synthesis_loop_margin_ps)
endif
FAST_RUN = FLOW_SETTINGS=flow/fast.tcl $(PNR_RUN)
FAST_SCRIPTS = $(COMPACT_SCRIPTS) flow/fast.tcl
FAST_STAGE_SCRIPTS = $(COMPACT_STAGE_SCRIPTS) flow/fast.tcl

# Synthesis sees the period and the timing loop's margin alone of the grade's settings. The timing
# loop's registers must meet in synthesis's own timing before the netlist is laid out.
FAST_SYNTH_INPUTS = $(LOOP_RANGE_RTL) constraints/func.sdc tools/synth.tcl tools/loop_report.tcl tools/tools.mk \
  scripts/loop_slack.py build/fast_synth/settings.txt
FAST_SYNTH_RESULT = build/fast_synth/cygnus_demod.v
FAST_SYNTH_RUN = $(FAST_SYNTH_COMMAND) build/fast_synth constraints/func.sdc $(LOOP_RANGE_RTL) && \
  $(call loop_report_at,$(FAST_PERIOD_PS)) build/fast_synth/cygnus_demod.v constraints/func.sdc build/fast_synth/timing_loop.txt && \
  python3 scripts/loop_slack.py build/fast_synth/timing_loop.txt

.PHONY: fast-synth fast-loop-slack-bad

fast-synth: loop-range-src
	@mkdir -p build/fast_synth && echo "period $(FAST_PERIOD_PS) loop_margin $(FAST_LOOP_MARGIN_PS)" > build/fast_synth/settings.txt
	$(call stage,fast_synth,$(FAST_SYNTH_INPUTS),$(FAST_SYNTH_RESULT),$(FAST_SYNTH_RUN))
	@python3 scripts/loop_slack.py build/fast_synth/timing_loop.txt

# Release 1.1's netlist, synthesized at 941 ps, timed at the grade's period
fast-loop-slack-bad: loop-range-synth
	@mkdir -p $(FAST)/checks/bad
	@$(call loop_report_at,$(FAST_PERIOD_PS)) $(LOOP_RANGE_SYNTH_RESULT) constraints/func.sdc $(FAST)/checks/bad/timing_loop_release.txt \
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

# The grade's design file is release 1.1's with the core clock at the grade's period
.PHONY: fast-design-check fast-design-check-bad fast-lock fast-early-signoff
FAST_DESIGN_CHECK = python3 scripts/design_period.py --release eco/loop_range/design.json --clock core_clk \
  --period-ps $(FAST_PERIOD_PS)

fast-design-check:
	@$(FAST_DESIGN_CHECK) designs/fast.json

# A copy of the design file without release 1.1's last bench run
fast-design-check-bad:
	@mkdir -p $(FAST)/checks/bad
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"].pop(); json.dump(d, open(sys.argv[2], "w"), indent=1)' \
	  designs/fast.json $(FAST)/checks/bad/design_short.json
	@sh scripts/expect_fail.sh design_period 'bench runs differ' $(FAST)/checks/bad/design_short.log \
	  $(FAST_DESIGN_CHECK) $(FAST)/checks/bad/design_short.json

# CI's part: the lock, and the early sign-off on the placed layout
fast-lock:
	signoff run signoff/cygnus_demod_fast.toml --only lock --out build/signoff_ci_fast

fast-early-signoff: fast-place
	signoff run signoff/cygnus_demod_fast.toml --early $(FAST)/place/cygnus_demod.def --out build/signoff_early_fast

# Checks of release 3.0
#
# Our own checks on the final database with the grade's settings and design file, the port report,
# equivalence of its netlist with the patched RTL, the floorplan, probe and design file checks, the
# grade's vectors, and the clock stops and meet sweep across the core periods.
.PHONY: fast-checks fast-own-checks fast-port-report fast-eq fast-clock-gates

fast-checks: fast-own-checks fast-port-report fast-eq check-floorplan-fast check-floorplan-fast-bad fast-probes \
  fast-probes-bad fast-probes-listed-bad fast-cases fast-cases-bad period-sweep period-sweep-bad fast-loop-slack-bad \
  fast-design-check fast-design-check-bad

fast-own-checks: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory own-checks CHECK_STAGE=fast/eco \
	  CHECK_DESIGN=designs/fast.json CHECK_FLOORPLAN=$(FAST)/floorplan/cygnus_demod.def CHECK_CHAINS=$(FAST)/place/scan_chains.txt

fast-port-report: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory port-report CHECK_STAGE=fast/eco

fast-eq: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory build/checks/fast/eco/cygnus_demod.v CHECK_STAGE=fast/eco
	$(FAST_EQ_RUN) build/checks/fast/eco/cygnus_demod.v

fast-clock-gates: fast-eco
	FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory clock-gates CHECK_STAGE=fast/eco

# Global-route congestion by region against release 2.0's, with a map of each at the same scale
.PHONY: fast-congestion fast-record-pictures

fast-congestion: fast-route compact-route
	@$(CONGESTION_RUN) --release 3.0 --settings flow/fast.tcl $(call congestion_inputs,$(FAST)/route) \
	  --out $(FAST)/congestion/release_3_0
	@$(CONGESTION_RUN) --release 2.0 --settings flow/compact.tcl $(call congestion_inputs,$(COMPACT)/route) \
	  --out $(FAST)/congestion/release_2_0
	@python3 scripts/congestion.py compare $(FAST)/congestion/release_2_0 $(FAST)/congestion/release_3_0 \
	  --out $(FAST)/congestion/congestion.rst

# The pictures of the grade's record (runs/release_3_0.rst)
fast-record-pictures: fast-picture fast-congestion
	convert $(FAST)/place/cygnus_demod.png -resize 640x -colors 64 \
	  -set comment "generated by make fast-record-pictures from release 3.0's placement" runs/fast_place.png
	convert $(FAST)/congestion/release_3_0/congestion_map.png -colors 64 \
	  -set comment "generated by make fast-record-pictures by scripts/congestion.py" runs/fast_congestion.png

# The trial of the core tree with the clock gates at their registers (runs/release_3_0.rst)
#
# The grade's placement, then the same stage scripts from the clock trees on with
# flow/fast_gate_trial.tcl, under build/fast_gate_trial, and the clock report on its ECO round
GATE_TRIAL = build/fast_gate_trial
GATE_TRIAL_RUN = FLOW_SETTINGS=flow/fast_gate_trial.tcl $(PNR_RUN)
GATE_TRIAL_SCRIPTS = $(FAST_STAGE_SCRIPTS) flow/fast_gate_trial.tcl

.PHONY: fast-gate-trial
fast-gate-trial: fast-place
	@mkdir -p $(GATE_TRIAL)/place && cp $(FAST)/place/cygnus_demod.odb $(FAST)/place/cygnus_demod.def $(GATE_TRIAL)/place/
	$(call stage,fast_gate_trial/cts,$(FAST)/place/inputs.sha256 constraints/func.sdc $(GATE_TRIAL_SCRIPTS) flow/cts.tcl,$(GATE_TRIAL)/cts/cygnus_demod.def,$(GATE_TRIAL_RUN) flow/cts.tcl)
	$(call stage,fast_gate_trial/route,$(GATE_TRIAL)/cts/inputs.sha256 constraints/func.sdc $(GATE_TRIAL_SCRIPTS) flow/route.tcl,$(GATE_TRIAL)/route/cygnus_demod.def,$(GATE_TRIAL_RUN) flow/route.tcl)
	@mkdir -p $(GATE_TRIAL)/finish && cp $(GATE_TRIAL)/route/cygnus_demod.odb $(GATE_TRIAL)/route/cygnus_demod.def $(GATE_TRIAL)/finish/
	$(call stage,fast_gate_trial/eco,$(GATE_TRIAL)/route/inputs.sha256 constraints/func.sdc $(GATE_TRIAL_SCRIPTS) flow/eco.tcl,$(GATE_TRIAL)/eco/cygnus_demod.def,$(GATE_TRIAL_RUN) flow/eco.tcl)
	@FLOW_SETTINGS=flow/fast_gate_trial.tcl python3 scripts/clock_report.py --database $(GATE_TRIAL)/eco/cygnus_demod.odb \
	  --run "$(CHECK_PNR_RUN)" --out $(GATE_TRIAL)/clock_report
	@FLOW_SETTINGS=flow/fast_gate_trial.tcl $(MAKE) --no-print-directory clock-gates CHECK_STAGE=fast_gate_trial/eco

# Worst setup slack by class at SS at placement, after global route and after the ECO round
.PHONY: fast-class-slack
fast-class-slack: fast-eco
	@for stage in place/cygnus_demod route/2_repaired eco/cygnus_demod; do \
	  FLOW_SETTINGS=flow/fast.tcl python3 scripts/class_slack.py --database $(FAST)/$$stage.odb --run "$(CHECK_PNR_RUN)" \
	    --out build/checks/fast/class_slack/$$(dirname $$stage) || exit 1; done

# Core clock of release 2.0 and release 3.0 at SS, level by level: a read-only trace of the two
# final databases (the closure record of release 3.0 gives its table). A report, not a check: it
# fails only when a record cannot be written or read.
CLOCK_TRACE = build/checks/clock_trace
.PHONY: clock-trace
clock-trace: compact-eco fast-eco
	@mkdir -p $(CLOCK_TRACE)
	@FLOW_SETTINGS=flow/compact.tcl CHECK_DB=$(COMPACT)/eco/cygnus_demod.odb CHECK_OUT=$(CLOCK_TRACE)/compact_SS.tsv \
	  $(CHECK_PNR_RUN) scripts/clock_trace.tcl > $(CLOCK_TRACE)/compact.log 2>&1 \
	  || { echo "FAIL clock-trace: see $(CLOCK_TRACE)/compact.log"; exit 1; }
	@FLOW_SETTINGS=flow/fast.tcl CHECK_DB=$(FAST)/eco/cygnus_demod.odb CHECK_OUT=$(CLOCK_TRACE)/fast_SS.tsv \
	  $(CHECK_PNR_RUN) scripts/clock_trace.tcl > $(CLOCK_TRACE)/fast.log 2>&1 \
	  || { echo "FAIL clock-trace: see $(CLOCK_TRACE)/fast.log"; exit 1; }
	@python3 scripts/clock_trace.py $(CLOCK_TRACE)/compact_SS.tsv $(CLOCK_TRACE)/fast_SS.tsv \
	  --names "release 2.0" "release 3.0" > $(CLOCK_TRACE)/summary.txt
	@cat $(CLOCK_TRACE)/summary.txt

# The clock tree stage of release 2.0 and of release 3.0, each at 941 ps and at 870 ps, on copies of
# their placed databases, traced as above on the tree with placement parasitics. The runs at a
# release's own period must give its clock tree stage's DEF byte for byte, which the summary states.
CLOCK_TRIAL = build/clock_trial
CLOCK_TRIALS = compact:941 compact:870 fast:941 fast:870
.PHONY: clock-trial
clock-trial: compact-place fast-place
	@rm -rf $(CLOCK_TRIAL)
	@for trial in $(CLOCK_TRIALS); do \
	  release=$${trial%:*}; period=$${trial#*:}; dir=$(CLOCK_TRIAL)/$$release$$period; \
	  mkdir -p $$dir/place && cp build/$$release/place/cygnus_demod.odb $$dir/place/ && \
	  CLOCK_TRIAL_BASE=flow/$$release.tcl CLOCK_TRIAL_DIR=$$dir CLOCK_TRIAL_PERIOD_PS=$$period \
	    FLOW_SETTINGS=flow/clock_trial.tcl $(PNR_RUN) flow/cts.tcl > $$dir/cts.log 2>&1 && \
	  CLOCK_TRIAL_BASE=flow/$$release.tcl CLOCK_TRIAL_DIR=$$dir CLOCK_TRIAL_PERIOD_PS=$$period \
	    FLOW_SETTINGS=flow/clock_trial.tcl CHECK_DB=$$dir/cts/cygnus_demod.odb CHECK_OUT=$$dir/trace_SS.tsv \
	    $(CHECK_PNR_RUN) scripts/clock_trace.tcl > $$dir/trace.log 2>&1 \
	  || { echo "FAIL clock-trial: $$trial, see $$dir"; exit 1; }; \
	done
	@{ for own in compact941 fast870; do \
	    release=$${own%???}; \
	    if cmp -s $(CLOCK_TRIAL)/$$own/cts/cygnus_demod.def build/$$release/cts/cygnus_demod.def; then \
	      echo "$$own: the clock tree stage's DEF of build/$$release, byte for byte"; \
	    else echo "$$own: differs from the clock tree stage's DEF of build/$$release"; fi; \
	  done; \
	  for other in compact870 fast941 fast870; do echo; echo "== compact941 against $$other"; \
	    python3 scripts/clock_trace.py $(CLOCK_TRIAL)/compact941/trace_SS.tsv $(CLOCK_TRIAL)/$$other/trace_SS.tsv \
	      --names compact941 $$other | sed -n '1,/^$$/p'; done; } > $(CLOCK_TRIAL)/summary.txt
	@cat $(CLOCK_TRIAL)/summary.txt
