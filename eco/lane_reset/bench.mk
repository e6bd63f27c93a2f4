# Release 3.3's bench runs, power-up runs and faulty inputs

LANE_RESET_BENCH = build/lane_reset_bench
LANE_RESET_TB = $(LANE_RESET_SRC)/tb/cygnus_demod_tb.sv
LANE_RESET_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(LANE_RESET_DESIGN)"))["clocks"][0]["period_ns"])')
LANE_RESET_CHANGED_RUN = +test=lane_stop

# RTL file list of a release folder: $(call lane_reset_files,FOLDER)
lane_reset_files = $(shell python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[2] + "/", 1) for f in json.load(open(sys.argv[1]))["files"]))' design.json $(1))

.PHONY: lane-reset-run lane-reset-power-up lane-reset-bench-bad lane-reset-verilator

# One run of the patched bench. LANE_RESET_RUN_START holds the simulator's start-state options, and
# LANE_RESET_RUN_STATE a start-state module to bind in.
LANE_RESET_RUN_NAME ?= lane_reset_run
LANE_RESET_RUN_RTL ?= $(LANE_RESET_SRC)/rtl
LANE_RESET_RUN_ARGS ?= $(LANE_RESET_CHANGED_RUN)
LANE_RESET_RUN_START ?=
LANE_RESET_RUN_STATE ?=
LANE_RESET_RUN_LOG ?= $(LANE_RESET_BENCH)/$(LANE_RESET_RUN_NAME).log

lane-reset-run: $(CHECK_MODELS)
	@mkdir -p $(dir $(LANE_RESET_RUN_LOG))
	@start=$$(date +%s); \
	$(SIM_RUN) $(LANE_RESET_RUN_START) --top cygnus_demod_tb $(CHECK_MODELS) $(LANE_RESET_SRC)/tb/models/*.sv \
	  $(call lane_reset_files,$(LANE_RESET_RUN_RTL)) $(LANE_RESET_TB) $(LANE_RESET_RUN_STATE) \
	  $(LANE_RESET_RUN_ARGS) +period_ns=$(LANE_RESET_PERIOD) > $(LANE_RESET_RUN_LOG) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(LANE_RESET_RUN_LOG) && ! grep -q 'BENCH FAIL' $(LANE_RESET_RUN_LOG); then \
	  echo "PASS $(LANE_RESET_RUN_NAME): $(LANE_RESET_RUN_ARGS) in $$seconds s"; \
	else \
	  { grep ' ERROR ' $(LANE_RESET_RUN_LOG) || tail -5 $(LANE_RESET_RUN_LOG); } | sed 's/^/$(LANE_RESET_RUN_NAME): /'; \
	  echo "FAIL $(LANE_RESET_RUN_NAME): $(LANE_RESET_RUN_ARGS) in $$seconds s, see $(LANE_RESET_RUN_LOG)"; \
	  exit 1; \
	fi

# Power-up runs of the changed run, outside the sign-off's bench: random two-state starts of the design
# (the bench's seed alike, which also picks the edges of the fault trial's stop), and lane I's write
# side deposited in state a (reset pending, pointer 2, fault flag 0) or b (fault flag 1) on a start of
# zeros, each with both forwarded clocks idle and with fwd_clk_i idle alone. The simulator's start-state
# options come from tools/tools.mk as SIM_START_RANDOM (a function of the seed) and SIM_START_ZERO.
# power_up_reset.sv clears each reset synchronizer whose clear is asserted from power-up, as the cell
# does and the simulator does not.
# LANE_RESET_POWER_RTL and LANE_RESET_POWER_STATE take release 3.2's RTL and its start-state module.
LANE_RESET_SEEDS = 1 2 3 4 5 6
LANE_RESET_POWER_RTL ?= $(LANE_RESET_SRC)/rtl
LANE_RESET_POWER_STATE ?= eco/lane_reset/start_state.sv
LANE_RESET_POWER_NAME ?= lane_reset_power_up
LANE_RESET_POWER_OUT ?= $(LANE_RESET_BENCH)/power_up
LANE_RESET_POWER_RUNS = $(foreach seed,$(LANE_RESET_SEEDS),seed_$(seed)) seed_1_lane_i seed_2_lane_i \
  state_a state_b state_a_lane_i state_b_lane_i

lane_reset_power_start = $(if $(filter seed_%,$(1)),$(call SIM_START_RANDOM,$(word 2,$(subst _, ,$(1)))),$(SIM_START_ZERO))
lane_reset_power_args = $(LANE_RESET_CHANGED_RUN) $(if $(filter seed_%,$(1)),+seed=$(word 2,$(subst _, ,$(1)))) \
  $(if $(filter %_lane_i,$(1)),+idle_clocks=1) $(if $(filter state_b%,$(1)),+start_fault=1)

.PHONY: $(addprefix lane-reset-power-,$(LANE_RESET_POWER_RUNS))

$(addprefix lane-reset-power-,$(LANE_RESET_POWER_RUNS)): lane-reset-power-%:
	@-$(MAKE) --no-print-directory lane-reset-run LANE_RESET_RUN_NAME=$* LANE_RESET_RUN_RTL=$(LANE_RESET_POWER_RTL) \
	  LANE_RESET_RUN_START="$(call lane_reset_power_start,$*)" LANE_RESET_RUN_ARGS="$(strip $(call lane_reset_power_args,$*))" \
	  LANE_RESET_RUN_STATE="eco/lane_reset/power_up_reset.sv $(if $(filter state_%,$*),$(LANE_RESET_POWER_STATE))" \
	  LANE_RESET_RUN_LOG=$(LANE_RESET_POWER_OUT)/$*.log > $(LANE_RESET_POWER_OUT)/$*.result 2>&1

lane-reset-power-up: lane-reset-src $(CHECK_MODELS)
	@[ -n "$(call SIM_START_RANDOM,1)" ] && [ -n "$(SIM_START_ZERO)" ] \
	  || { echo "FAIL $(LANE_RESET_POWER_NAME): tools/tools.mk sets no SIM_START_RANDOM or SIM_START_ZERO"; exit 1; }
	@rm -rf $(LANE_RESET_POWER_OUT)
	@mkdir -p $(LANE_RESET_POWER_OUT)
	@$(MAKE) --no-print-directory -j2 $(addprefix lane-reset-power-,$(LANE_RESET_POWER_RUNS))
	@failed=""; \
	for run in $(LANE_RESET_POWER_RUNS); do \
	  grep -m1 -E "^$$run: " $(LANE_RESET_POWER_OUT)/$$run.result 2>/dev/null; \
	  grep -E '^(PASS|FAIL) ' $(LANE_RESET_POWER_OUT)/$$run.result 2>/dev/null || echo "FAIL $$run: no result"; \
	  grep -q "^PASS $$run:" $(LANE_RESET_POWER_OUT)/$$run.result 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $(LANE_RESET_POWER_NAME): failed:$$failed, logs in $(LANE_RESET_POWER_OUT)"; exit 1; fi; \
	echo "PASS $(LANE_RESET_POWER_NAME): $(words $(LANE_RESET_POWER_RUNS)) runs on $(LANE_RESET_POWER_RTL)"

# The changed run on release 3.2's RTL must fail for each of the defect's causes: the EVENTS value
# after a core reset with a clock stopped behind a fault (from zeros), the misaligned first stream
# (state a) and the EVENTS value straight after the power-on reset (state b)
LANE_RESET_BAD = $(LANE_RESET_BENCH)/bad
lane_reset_old_run = $(MAKE) --no-print-directory lane-reset-run LANE_RESET_RUN_RTL=$(LANES_STARTED_SRC)/rtl \
  LANE_RESET_RUN_START="$(SIM_START_ZERO)" LANE_RESET_RUN_ARGS="$(LANE_RESET_CHANGED_RUN)"

lane-reset-bench-bad: lane-reset-src lanes-started-src $(CHECK_MODELS)
	@[ -n "$(SIM_START_ZERO)" ] || { echo "FAIL lane_reset-bad: tools/tools.mk sets no SIM_START_ZERO"; exit 1; }
	@sh scripts/expect_fail.sh lane_reset_old_rtl \
	  'EVENTS straight after the core reset with fwd_clk_q stopped after a fault reads 00000022' $(LANE_RESET_BAD)/old_rtl.log \
	  $(lane_reset_old_run) LANE_RESET_RUN_NAME=lane_reset_old_rtl LANE_RESET_RUN_LOG=$(LANE_RESET_BAD)/old_rtl_run.log
	@sh scripts/expect_fail.sh lane_reset_old_state_a 'ERROR  word [0-9]+ \(dwell block 0, word' $(LANE_RESET_BAD)/old_state_a.log \
	  $(lane_reset_old_run) LANE_RESET_RUN_NAME=lane_reset_old_state_a LANE_RESET_RUN_STATE="eco/lane_reset/power_up_reset.sv eco/lane_reset/start_state_3_2.sv" \
	  LANE_RESET_RUN_LOG=$(LANE_RESET_BAD)/old_state_a_run.log
	@sh scripts/expect_fail.sh lane_reset_old_state_b \
	  'EVENTS straight after the power-on reset with idle forwarded clocks: register 0x008 reads 00000022' \
	  $(LANE_RESET_BAD)/old_state_b.log \
	  $(lane_reset_old_run) LANE_RESET_RUN_NAME=lane_reset_old_state_b LANE_RESET_RUN_STATE="eco/lane_reset/power_up_reset.sv eco/lane_reset/start_state_3_2.sv" \
	  LANE_RESET_RUN_ARGS="$(LANE_RESET_CHANGED_RUN) +start_fault=1" LANE_RESET_RUN_LOG=$(LANE_RESET_BAD)/old_state_b_run.log

# Every run in Verilator, as the sign-off builds the bench, with each run's time and their sum
LANE_RESET_VERILATOR = $(LANE_RESET_BENCH)/verilator
lane-reset-verilator: lane-reset-src $(CHECK_MODELS)
	@mkdir -p $(LANE_RESET_VERILATOR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --x-initial unique --x-assign unique \
	  --Mdir $(LANE_RESET_VERILATOR)/obj --top-module cygnus_demod_tb -o bench \
	  $(CHECK_MODELS) $(LANE_RESET_SRC)/tb/models/*.sv $(call lane_reset_files,$(LANE_RESET_SRC)/rtl) $(LANE_RESET_TB) \
	  > $(LANE_RESET_VERILATOR)/build.log 2>&1 || { tail -5 $(LANE_RESET_VERILATOR)/build.log; echo "FAIL lane_reset_verilator: build"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LANE_RESET_DESIGN) \
	  > $(LANE_RESET_VERILATOR)/runs.txt
	@total=0; failed=""; \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(LANE_RESET_VERILATOR)/$$run.log; \
	  $(LANE_RESET_VERILATOR)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(LANE_RESET_PERIOD) \
	    > $$log 2>&1; \
	  status=$$?; \
	  wall=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(python3 -c "print(round($$total + $${wall:-0}, 3))"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $$run: $${wall:-?} s"; \
	  else \
	    echo "FAIL $$run: $${wall:-?} s, see $$log"; failed="$$failed $$run"; \
	  fi; \
	done < $(LANE_RESET_VERILATOR)/runs.txt; \
	echo "$(LANE_RESET_VERILATOR): $$total s of Verilator wall time over all runs"; \
	if [ -n "$$failed" ]; then echo "FAIL lane_reset_verilator: failed:$$failed"; exit 1; fi; \
	echo "PASS lane_reset_verilator: every run passed"
