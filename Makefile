# Cygnus-DEMOD from RTL to the routed layout
#
# A stage runs again only when the content of its inputs changes. build/STAGE/inputs.sha256 holds
# the hash that the stage last ran on, and a later stage counts that file among its inputs.

# Cygnus-DEMOD from RTL to the signed-off layout
#
# A stage runs again only when the content of its inputs changes. build/STAGE/inputs.sha256 holds
# the hash that the stage last ran on, and a later stage counts that file among its inputs.

include tools/tools.mk
include flow/flow.mk
include eco/lane_reset/sources.mk

# The layout flow's platform files, where the machine keeps them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Every layout script and check reads the 870 ps grade's settings
FLOW_SETTINGS ?= flow/fast.tcl
export FLOW_SETTINGS

.PHONY: all views handoff picture

all: spare

ifndef PNR_RUN
$(error tools/tools.mk must set PNR_RUN, the router's command line for one Tcl script)
endif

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
	  ( $(4) ) > build/$(1)/$(notdir $(1)).log 2>&1 || { tail -20 build/$(1)/$(notdir $(1)).log; echo "$(1): failed, see build/$(1)/$(notdir $(1)).log"; exit 1; }; \
	  [ -f $(3) ] || { echo "$(1): $(3) was not written"; exit 1; }; \
	  echo "$$hash" > build/$(1)/inputs.sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Hand-off views: the abstract, the netlist, the parasitics, the constraints of each mode and a
# timing view at each corner, each corner in a session of its own, beside the final GDS and DEF.
# `make handoff` copies the abstract and the timing views into views/lane_reset/, where they are
# committed and the sign-off compares them with the ones it finds built.
views: spare-views

handoff: spare-handoff

# Picture of the placed design
picture: fast-picture

# Checks of our own
#
# Each check reads the latest stage that has a database and builds nothing of the flow, so it runs
# after the stage. CHECK_STAGE, CHECK_DB, CHECK_DEF, CHECK_NETLIST and CHECK_CHAINS point it
# elsewhere, and CHECK_DESIGN names the design file whose RTL and core period the reset check takes.
# A -bad target gives its check a faulty copy of its input and passes only when the
# check fails there, for the expected cause.

CHECK_STAGE ?= $(lastword $(foreach stage,place cts route finish eco spare,$(if $(wildcard build/fast/$(stage)/cygnus_demod.odb),fast/$(stage))))
CHECK_DB ?= build/$(CHECK_STAGE)/cygnus_demod.odb
CHECK_DEF ?= build/$(CHECK_STAGE)/cygnus_demod.def
CHECK_NETLIST ?= build/checks/$(CHECK_STAGE)/cygnus_demod.v
CHECK_MODELS = build/checks/models/asap7_cells.v
CHECK_RTL_ROOT ?= .
CHECK_DESIGN ?= $(LANE_RESET_DESIGN)
CHECK_ID ?= $(LANE_RESET_ID)
CHECK_BAD = build/checks/bad
OWN_CHECKS = check-scan-shift check-reset-xcheck check-clock-report check-lane-spread check-vt-share \
  check-exception-proof

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS:=-bad) check-scan-cover-bad check-reset-xcheck-release-bad

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(OWN_CHECKS) on $(CHECK_STAGE)"

own-checks-bad:
	@failed=""; \
	for check in $(OWN_CHECKS:=-bad); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-bad:$$failed"; exit 1; fi; \
	echo "PASS own-checks-bad: every check failed on its faulty input"

$(CHECK_NETLIST): $(CHECK_DB) scripts/write_netlist.tcl scripts/read_layout.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_PNR_RUN) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { echo "FAIL netlist: $@ not written, see $(@D)/write_netlist.log"; exit 1; }

$(CHECK_MODELS): scripts/sim_models.py
	@python3 scripts/sim_models.py --output $@

# Scan shift through all chains, after every scan flop but the spares is found on exactly one chain
check-scan-shift: $(CHECK_NETLIST) $(CHECK_MODELS)
	@python3 scripts/scan_shift.py --database $(CHECK_DB) --netlist $(CHECK_NETLIST) $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS)) \
	  --models $(CHECK_MODELS) --sim "$(CHECK_SIM_RUN)" --log build/checks/$(CHECK_STAGE)/scan_shift.log

check-scan-shift-bad: $(CHECK_NETLIST) $(CHECK_MODELS)
	@mkdir -p $(CHECK_BAD)
	@python3 scripts/scan_fault.py $(CHECK_NETLIST) $(CHECK_BAD)/scan_swapped.v $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS))
	@sh scripts/expect_fail.sh scan_shift 'of chain 5\b' $(CHECK_BAD)/scan_shift.log \
	  python3 scripts/scan_shift.py --database $(CHECK_DB) --netlist $(CHECK_BAD)/scan_swapped.v \
	  $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS)) --models $(CHECK_MODELS) --sim "$(CHECK_SIM_RUN)" \
	  --log $(CHECK_BAD)/scan_shift_sim.log
	@$(MAKE) --no-print-directory check-scan-cover-bad

# One design register left off its chain: the chain cover fails before any simulation
check-scan-cover-bad: $(CHECK_NETLIST) $(CHECK_MODELS)
	@mkdir -p $(CHECK_BAD)
	@python3 scripts/chain_fault.py $(or $(CHECK_CHAINS),$(FAST)/place/scan_chains.txt) \
	  $(CHECK_BAD)/scan_chains_off.txt
	@sh scripts/expect_fail.sh scan_shift 'is on no chain' $(CHECK_BAD)/scan_cover.log \
	  python3 scripts/scan_shift.py --database $(CHECK_DB) --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_BAD)/scan_chains_off.txt --models $(CHECK_MODELS) --sim "$(CHECK_SIM_RUN)" \
	  --log $(CHECK_BAD)/scan_cover_sim.log

# Four-state reset simulation of the RTL and the netlist
check-reset-xcheck: $(CHECK_NETLIST) $(CHECK_MODELS)
	@python3 scripts/reset_xcheck.py --design $(CHECK_DESIGN) --root $(CHECK_RTL_ROOT) --netlist $(CHECK_NETLIST) \
	  --models $(CHECK_MODELS) --sim "$(CHECK_SIM_RUN)" --out build/checks/$(CHECK_STAGE)/reset_xcheck $(if $(CHECK_ID),--id $(CHECK_ID))

# Faulty copies of release 3.3's RTL: the register port's reset cut, and a lane fault flag that
# reaches lane_overflow before its lane is ready
check-reset-xcheck-bad: lane-reset-src $(CHECK_MODELS)
	@mkdir -p $(CHECK_BAD)
	@python3 scripts/reset_fault.py $(LANE_RESET_SRC)/rtl $(CHECK_BAD)/rtl
	@sh scripts/expect_fail.sh reset_xcheck 'reg_ack on [0-9]+ edges' $(CHECK_BAD)/reset_xcheck.log \
	  python3 scripts/reset_xcheck.py --root $(CHECK_BAD) --no-netlist --models $(CHECK_MODELS) \
	  --sim "$(CHECK_SIM_RUN)" --out $(CHECK_BAD)/reset_xcheck --id $(LANE_RESET_ID)
	@python3 scripts/reset_fault.py --fault overflow $(LANE_RESET_SRC)/rtl $(CHECK_BAD)/overflow/rtl
	@sh scripts/expect_fail.sh reset_xcheck 'fwd_clk_i idle: unknown after reset acted: .*EVENTS in [0-9]+ reads' \
	  $(CHECK_BAD)/reset_xcheck_overflow.log \
	  python3 scripts/reset_xcheck.py --root $(CHECK_BAD)/overflow --no-netlist --models $(CHECK_MODELS) \
	  --sim "$(CHECK_SIM_RUN)" --out $(CHECK_BAD)/reset_xcheck_overflow --id $(LANE_RESET_ID)

# Release 3.2's RTL, whose lane write sides pass the reset handshake unclocked
check-reset-xcheck-release-bad: lanes-started-src $(CHECK_MODELS)
	@mkdir -p $(CHECK_BAD)
	@sh scripts/expect_fail.sh reset_xcheck 'fwd_clk_i idle: unknown after reset acted: .*EVENTS in [0-9]+ reads, STATUS in [0-9]+ reads' \
	  $(CHECK_BAD)/reset_xcheck_release_3_2.log \
	  python3 scripts/reset_xcheck.py --root $(LANES_STARTED_SRC) --no-netlist --id 43474e32 --models $(CHECK_MODELS) \
	  --sim "$(CHECK_SIM_RUN)" --out $(CHECK_BAD)/reset_xcheck_release_3_2

# Core clock insertion, skew and port registers at SS and FF
check-clock-report:
	@python3 scripts/clock_report.py --database $(CHECK_DB) --run "$(CHECK_PNR_RUN)" --out build/checks/$(CHECK_STAGE)/clock_report

check-clock-report-bad:
	@mkdir -p $(CHECK_BAD)
	@CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_BAD)/reclocked.odb CHECK_FAULT='reclock:u_symbol_output.port_valid$$_DFF_P_:core_clk' \
	  $(CHECK_PNR_RUN) scripts/timing_fault.tcl > $(CHECK_BAD)/reclocked.log 2>&1 \
	  || { echo "FAIL clock_report-bad: no faulty copy, see $(CHECK_BAD)/reclocked.log"; exit 1; }
	@sh scripts/expect_fail.sh clock_report 'port register u_symbol_output.port_valid' $(CHECK_BAD)/clock_report.log \
	  python3 scripts/clock_report.py --database $(CHECK_BAD)/reclocked.odb --run "$(CHECK_PNR_RUN)" --out $(CHECK_BAD)/clock_report

# Lane capture table at SS and FF
check-lane-spread:
	@python3 scripts/lane_spread.py --database $(CHECK_DB) --run "$(CHECK_PNR_RUN)" --out build/checks/$(CHECK_STAGE)/lane_spread

check-lane-spread-bad:
	@mkdir -p $(CHECK_BAD)
	@CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_BAD)/slow_lane_pin.odb CHECK_FAULT='slow_pin:lane_i_data[5]' \
	  $(CHECK_PNR_RUN) scripts/timing_fault.tcl > $(CHECK_BAD)/slow_lane_pin.log 2>&1 \
	  || { echo "FAIL lane_spread-bad: no faulty copy, see $(CHECK_BAD)/slow_lane_pin.log"; exit 1; }
	@sh scripts/expect_fail.sh lane_spread 'lane I at SS: data spread' $(CHECK_BAD)/lane_spread.log \
	  python3 scripts/lane_spread.py --database $(CHECK_BAD)/slow_lane_pin.odb --run "$(CHECK_PNR_RUN)" --out $(CHECK_BAD)/lane_spread

# SLVT share and utilization
check-vt-share:
	@python3 scripts/vt_share.py --def $(CHECK_DEF) $(if $(CHECK_FLOORPLAN),--floorplan $(CHECK_FLOORPLAN))

# Every RVT cell but the taps turned SLVT
check-vt-share-bad:
	@mkdir -p $(CHECK_BAD)
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/{/TAPCELL/!s/(_ASAP7_75t_)R /\1SL /}' $(CHECK_DEF) > $(CHECK_BAD)/more_slvt.def
	@sh scripts/expect_fail.sh vt_share 'SLVT [0-9]+ of [0-9]+ cells' $(CHECK_BAD)/vt_share.log \
	  python3 scripts/vt_share.py --def $(CHECK_BAD)/more_slvt.def $(if $(CHECK_FLOORPLAN),--floorplan $(CHECK_FLOORPLAN))

# Proof of the hold exceptions inside one clock, from the cells' functions and the netlist
EXCEPTION_SEQ_RVT = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*)
EXCEPTION_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_2*.lib*))

check-exception-proof: $(CHECK_NETLIST)
	@python3 scripts/exception_proof.py --netlist $(CHECK_NETLIST) --liberty $(EXCEPTION_LIBS)

# A scan flop whose next state follows D while shifting, and a scan flop whose SE is cut from scan_en
check-exception-proof-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_BAD)
	@[ -n "$(EXCEPTION_SEQ_RVT)" ] && zcat -f $(EXCEPTION_SEQ_RVT) \
	  | sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI * !D)"/' \
	  > $(CHECK_BAD)/seq_rvt_d_in_shift.lib
	@sh scripts/expect_fail.sh exception_proof 'depends on D with SE = 1' $(CHECK_BAD)/exception_proof_lib.log \
	  python3 scripts/exception_proof.py --netlist $(CHECK_NETLIST) \
	  --liberty $(filter-out $(EXCEPTION_SEQ_RVT),$(EXCEPTION_LIBS)) $(CHECK_BAD)/seq_rvt_d_in_shift.lib
	@awk '!done && /^ *SDFH/ {inst=1} inst && !done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(_000357_)"); done=1} {print}' \
	  $(CHECK_NETLIST) > $(CHECK_BAD)/se_cut.v
	@sh scripts/expect_fail.sh exception_proof 'SE of .*neither a buffer nor an inverter' $(CHECK_BAD)/exception_proof_se.log \
	  python3 scripts/exception_proof.py --netlist $(CHECK_BAD)/se_cut.v --liberty $(EXCEPTION_LIBS)

# Bench runs with the white-box probes bound in: loop update and smoothing delay, and the covers of
# tb/probe_covers.json, on every run of the design file and the meet runs (fast-probes). The
# sign-off's bench sees the ports alone.
MEET_RUNS = meet_switch meet_events meet_drop meet_pending

.PHONY: check-probes check-probes-bad
check-probes: fast-probes

# The workload's smoothing delay against a bound just under the one measured
check-probes-bad: lane-reset-src $(CHECK_MODELS)
	@mkdir -p $(CHECK_BAD)
	@sh scripts/expect_fail.sh probes 'smoothing delay [0-9.]+ ns over 6000.0 ns' $(CHECK_BAD)/probes.log \
	  python3 scripts/probe_check.py --design $(LANE_RESET_DESIGN) --sim "$(SIM_RUN)" --models $(CHECK_MODELS) --runs workload \
	  --out $(CHECK_BAD)/probes --smoothing-bound-ns 6000

# Formal checks with SymbiYosys (formal/README.rst): the interpolator's symbol queue under the NCO step's
# bound, and the miters of the surviving mutants. Each task passes or fails as its .sby expects, and a
# time-out or an undecided proof makes sby exit non-zero. FORMAL_CI is the set that CI runs.
FORMAL_RUN = sby -f
FORMAL_CI = queue.sby:prove queue.sby:cover queue.sby:bad queue.sby:nominal nco.sby: lane_fifo_miter.sby: \
  interpolator_miter.sby:prove sequence_store_miter.sby: symbol_buffer_miter.sby:close
FORMAL_ALL = queue.sby:prove queue.sby:fill queue.sby:jitter queue.sby:cover queue.sby:bad queue.sby:clamp \
  queue.sby:nominal queue.sby:above nco.sby: lane_fifo_miter.sby: interpolator_miter.sby: sequence_store_miter.sby: \
  symbol_buffer_miter.sby:

.PHONY: formal formal-all
formal:
	@sh scripts/formal.sh "$(FORMAL_RUN)" build/formal $(FORMAL_CI)

formal-all:
	@sh scripts/formal.sh "$(FORMAL_RUN)" build/formal $(FORMAL_ALL)

# Release 1.1: the queue and mutant 5 behind the patched timing loop, read from the copy that
# loop-range-src writes, and the same checks failing on release 1.0's loop. FORMAL_LOOP_RANGE_CI
# is the quick set.
FORMAL_LOOP_RANGE_CI = loop_range.sby:prove loop_range.sby:mutant loop_range.sby:cover loop_range.sby:release
FORMAL_LOOP_RANGE = $(FORMAL_LOOP_RANGE_CI) loop_range.sby:mutant_release

.PHONY: formal-loop-range formal-loop-range-ci
formal-loop-range: loop-range-src
	@sh scripts/formal.sh "$(FORMAL_RUN)" build/formal $(FORMAL_LOOP_RANGE)

formal-loop-range-ci: loop-range-src
	@sh scripts/formal.sh "$(FORMAL_RUN)" build/formal $(FORMAL_LOOP_RANGE_CI)

# Port groups' worst setup and hold slack in each mode at SS and FF, a report for the README's table
PORT_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,build/checks/$(CHECK_STAGE)/port_report/$(mode)_$(corner).tsv))

# The core tree's branches behind each clock gate at SS: a report for the run records
.PHONY: clock-gates
clock-gates: build/checks/$(CHECK_STAGE)/clock_gates_SS.tsv
	@python3 scripts/clock_gates.py $<

build/checks/$(CHECK_STAGE)/clock_gates_SS.tsv: $(CHECK_DB) scripts/clock_gates.tcl scripts/timing_session.tcl scripts/read_layout.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@CHECK_DB=$(CHECK_DB) CHECK_CORNER=SS CHECK_OUT=$@.tmp $(CHECK_PNR_RUN) scripts/clock_gates.tcl > $(@D)/clock_gates_SS.log 2>&1 \
	  || { echo "FAIL clock gates: see $(@D)/clock_gates_SS.log"; exit 1; }
	@mv $@.tmp $@

.PHONY: port-report
port-report: $(PORT_REPORTS)
	@python3 scripts/port_table.py $(PORT_REPORTS)

build/checks/$(CHECK_STAGE)/port_report/%.tsv: $(CHECK_DB) scripts/port_report.tcl scripts/read_layout.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	@CHECK_DB=$(CHECK_DB) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@ \
	  $(CHECK_PNR_RUN) scripts/port_report.tcl > $(@D)/$*.log 2>&1 || { echo "FAIL port report: see $(@D)/$*.log"; exit 1; }

# Global-route congestion by region, with a map (scripts/README.rst). It reads the route stage's
# database after its last global route, which holds the router's guides and gcell grid, with the
# report of that route.
CONGESTION_RUN = python3 scripts/congestion.py measure --run "$(CHECK_PNR_RUN)"
congestion_inputs = --database $(1)/2_repaired.odb --def $(1)/2_repaired.def --report $(1)/congestion.rpt

.PHONY: congestion
congestion: fast-route
	@$(CONGESTION_RUN) --release 3.3 --settings flow/fast.tcl $(call congestion_inputs,$(FAST)/route) --out build/congestion

# Continuous integration
#
# The model's own checks, the bench with coverage and mutants, the probe and formal checks, the
# layout through placement with its checks (equivalence of the placed netlist with the RTL, the
# early sign-off, the floorplan check, the proof of the exceptions inside one clock), and the
# layout to its spare stage with the spare check, each with its faulty inputs. A warning that a
# constraint names nothing fails the flow here.

.PHONY: ci ci-function ci-formal ci-flow ci-fast ci-spare model-check vectors bench-signoff flow-log-check \
  eq early-signoff signoff layout-picture

# The groups run side by side, each in order, once the sources are in place. The spare stage needs
# the whole layout, so its checks run last.
ci: lane-reset-src loop-range-src
	$(MAKE) -j4 --output-sync=recurse --no-print-directory ci-function ci-formal ci-flow ci-fast
	$(MAKE) -j1 --no-print-directory ci-spare

ci-function:
	$(MAKE) -j1 --no-print-directory model-check lane-reset-model-check bench-signoff check-probes check-probes-bad \
	  lane-reset-bench-bad

ci-formal:
	$(MAKE) -j1 --no-print-directory formal formal-loop-range-ci formal-fast-ci

ci-flow:
	$(MAKE) -j1 --no-print-directory fast-place flow-log-check eq early-signoff check-floorplan-fast check-floorplan-fast-bad
	$(MAKE) -j1 --no-print-directory check-exception-proof check-exception-proof-bad check-scan-cover-bad CHECK_STAGE=fast/place

ci-fast:
	$(MAKE) -j1 --no-print-directory fast-cases fast-cases-bad fast-lock period-sweep-ci period-sweep-bad \
	  period-sweep-alive-bad fast-loop-slack-bad

# The configuration read, and the spare check's and the chain cover's faulty inputs on the final database
ci-spare:
	signoff validate $(LANE_RESET_SIGNOFF)
	$(MAKE) -j1 --no-print-directory spare-check spare-check-bad spare-chain-check-bad

model-check:
	python3 tests/model/search_coverage.py
	python3 tests/model/check_model.py
	rm -rf build/ci/cases
	mkdir -p build/ci
	python3 tests/model/make_cases.py --out build/ci/cases > build/ci/make_cases.log
	diff -r -q tests/cases build/ci/cases

vectors:
	python3 tests/model/make_cases.py

bench-signoff: lane-reset-src
	signoff run $(LANE_RESET_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci

flow-log-check: fast-place
	@if grep -h -E 'STA-0366|not found' $(FAST)/floorplan/floorplan.log $(FAST)/place/place.log; then \
	  echo "FAIL: the constraints name objects that do not exist"; exit 1; fi
	@echo "PASS: every constraint matches"

eq: fast-place
	$(MAKE) --no-print-directory build/checks/fast/place/cygnus_demod.v CHECK_STAGE=fast/place
	$(FAST_EQ_RUN) build/checks/fast/place/cygnus_demod.v

early-signoff: fast-early-signoff

# Whole sign-off from a clean checkout: every stage to GDS with its ECO round and spare stage, the
# hand-off views, the command on the final layout, and our own checks on the ECO round's and the
# final database
signoff: views
	signoff run $(LANE_RESET_SIGNOFF)
	$(MAKE) fast-checks formal-fast
	$(MAKE) spare-checks
	$(MAKE) lane-reset-checks

# The final DEF and GDS by content: release-hashes writes the committed list from a build, and
# release-hashes-check fails unless a build's files equal it byte for byte
RELEASE_FILES = $(addprefix $(FAST)/spare/cygnus_demod,.def .gds)
.PHONY: release-hashes release-hashes-check
release-hashes: views
	@{ echo "# generated by make release-hashes: the final DEF and GDS of release 3.3"; \
	  sha256sum $(RELEASE_FILES); } > runs/release_files.sha256

release-hashes-check:
	@grep -v '^#' runs/release_files.sha256 | sha256sum --strict -c - \
	  && echo "PASS release-hashes: the final DEF and GDS equal runs/release_files.sha256" \
	  || { echo "FAIL release-hashes: the final DEF or GDS differs from runs/release_files.sha256 or is missing"; exit 1; }

# The README's picture, from the finished layout
layout-picture: fast-finish
	convert $(FAST)/finish/cygnus_demod.png -resize 640x -colors 64 \
	  -set comment "generated by make layout-picture from release 3.3's finished layout" doc/layout.png

include flow/fast.mk
include flow/fast_checks.mk
include formal/fast.mk
include flow/spare.mk
include eco/lane_reset/bench.mk
include eco/lane_reset/checks.mk
