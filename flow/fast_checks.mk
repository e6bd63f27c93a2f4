# Checks of our own on the 870 ps grade's design

FAST_DESIGN = $(LANE_RESET_DESIGN)
FAST_PROBE_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1].split()[0] for p in json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: fast-probes fast-probes-bad check-floorplan-fast check-floorplan-fast-bad

# Probe check of the grade: every bench run of its design file at the file's core period, and the
# smoothing bound taken from that period
fast-probes: lane-reset-src $(CHECK_MODELS)
	@python3 scripts/probe_check.py --design $(FAST_DESIGN) --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs $(FAST_PROBE_RUNS) $(MEET_RUNS) --out build/checks/fast_probes

# The grade's design file with core_clk at 700 ps, where the workload run's NCO update comes 17
# cycles after its sample. The check must fail on the loop's 16-cycle bound, which shows that the
# bench ran at the file's period, and it must print the smoothing bound for 700 ps.
FAST_PROBES_BAD = $(CHECK_BAD)/fast_probes

fast-probes-bad: lane-reset-src $(CHECK_MODELS)
	@mkdir -p $(FAST_PROBES_BAD)
	@sed 's/"period_ns": 0.87,/"period_ns": 0.7,/' $(FAST_DESIGN) > $(FAST_PROBES_BAD)/core_700ps.json
	@if cmp -s $(FAST_DESIGN) $(FAST_PROBES_BAD)/core_700ps.json; then \
	  echo "FAIL probes-bad: no core period of 0.87 ns to change in $(FAST_DESIGN)"; exit 1; fi
	@sh scripts/expect_fail.sh probes 'workload: NCO update (1[7-9]|[2-9][0-9]) cycles after its earliest sample' \
	  $(FAST_PROBES_BAD)/probes.log python3 scripts/probe_check.py --design $(FAST_PROBES_BAD)/core_700ps.json \
	  --sim "$(SIM_RUN)" --models $(CHECK_MODELS) --runs workload --out $(FAST_PROBES_BAD)
	@grep -E '^probes: smoothing bound .* = 8878\.4 ns' $(FAST_PROBES_BAD)/probes.log \
	  || { echo "FAIL probes-bad: no smoothing bound of 8878.4 ns in $(FAST_PROBES_BAD)/probes.log"; exit 1; }

# Floorplan check of the grade. Its settings name release 2.0's abstract in pin_place_lef, so every
# pin of both DEFs is also held to that abstract's layer and rectangle.
FAST_CHECK_BAD = $(FAST)/checks/bad
FAST_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --derivative flow/fast.tcl --signoff $(LANE_RESET_SIGNOFF) \
  --placed $(FAST)/place/cygnus_demod.def --chains $(FAST)/place/scan_chains.txt

check-floorplan-fast: fast-place
	$(FAST_FLOORPLAN_CHECK) --floorplan $(FAST)/floorplan/cygnus_demod.def

# A copy of the floorplan with sym_data[5] one horizontal M4 track higher, which must fail naming
# that pin
check-floorplan-fast-bad: fast-place
	@mkdir -p $(FAST_CHECK_BAD)
	@awk '/^TRACKS Y .* LAYER M4 ;/ {pitch = $$7} /^ *- sym_data\[5\] / {pin = 1} pin && /\+ (PLACED|FIXED) \(/ {$$5 += pitch; pin = 0} {print}' \
	  $(FAST)/floorplan/cygnus_demod.def > $(FAST_CHECK_BAD)/sym_pin_moved.def
	@if cmp -s $(FAST)/floorplan/cygnus_demod.def $(FAST_CHECK_BAD)/sym_pin_moved.def; then \
	  echo "FAIL pin_positions-bad: no sym_data[5] or M4 track pitch in $(FAST)/floorplan/cygnus_demod.def"; exit 1; fi
	@sh scripts/expect_fail.sh pin_positions_floorplan 'FAIL pin_positions_floorplan: .*sym_data\[5\] M4 ' \
	  $(FAST_CHECK_BAD)/sym_pin_moved.log $(FAST_FLOORPLAN_CHECK) --floorplan $(FAST_CHECK_BAD)/sym_pin_moved.def

# Clock stops and the meet sweep across the core periods of both grades: the loop bound's 867 ps, the
# grade's 870 ps, 876 ps, where no whole number of words held the 64-cycle stop, and release 1.x's
# nominal 941.176 ps. Each period gets the grade's design file with that core period. CI runs the
# grade's period and the nominal one.
PERIOD_SWEEP = build/checks/period_sweep
SWEEP_PERIODS = 0.867 0.87 0.876 0.941176
SWEEP_RUNS = clock_stop meet_drop

.PHONY: period-sweep period-sweep-ci period-sweep-bad period-sweep-alive-bad

period-sweep: lane-reset-src $(CHECK_MODELS)
	@mkdir -p $(PERIOD_SWEEP)
	@for period in $(SWEEP_PERIODS); do \
	  design=$(PERIOD_SWEEP)/core_$$period.json; \
	  sed "s/\"period_ns\": 0.87,/\"period_ns\": $$period,/" $(FAST_DESIGN) > $$design; \
	  if ! grep -q "\"period_ns\": $$period," $$design; then \
	    echo "FAIL period_sweep: no core period of 0.87 ns to change in $(FAST_DESIGN)"; exit 1; fi; \
	  python3 scripts/probe_check.py --design $$design --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	    --runs $(SWEEP_RUNS) --out $(PERIOD_SWEEP)/$$period || exit 1; \
	done

period-sweep-ci:
	$(MAKE) --no-print-directory period-sweep SWEEP_PERIODS="0.87 0.941176"

# A copy of the bench that puts lane I's restart back on the 2 ns word grid of its last rising edge,
# wherever no whole number of words gives the stop length. At 870 ps the 30-cycle stop of lane I is
# then held for a cycle too few, which the probe must report.
SWEEP_BAD = $(CHECK_BAD)/period_sweep
SWEEP_BENCH = $(LANE_RESET_SRC)/tb

period-sweep-bad: lane-reset-src $(CHECK_MODELS)
	@rm -rf $(SWEEP_BAD) && mkdir -p $(SWEEP_BAD)/tb
	@cp $(SWEEP_BENCH)/*.sv $(SWEEP_BENCH)/*.svh $(SWEEP_BENCH)/*.json $(SWEEP_BAD)/tb/
	@sed 's|^\( *\)back_at\[0\] = edge_ps(first_edge_after(last_rise\[0\]) + cycles) + core_period_ps / 2;|&\n\1back_at[0] -= (back_at[0] - last_rise[0]) % 2000;|' \
	  $(SWEEP_BENCH)/cygnus_demod_tb.sv > $(SWEEP_BAD)/tb/cygnus_demod_tb.sv
	@if cmp -s $(SWEEP_BENCH)/cygnus_demod_tb.sv $(SWEEP_BAD)/tb/cygnus_demod_tb.sv; then \
	  echo "FAIL period_sweep-bad: no restart of lane I placed by time in $(SWEEP_BENCH)/cygnus_demod_tb.sv"; exit 1; fi
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"] = [sys.argv[2]]; json.dump(d, open(sys.argv[3], "w"), indent=1)' \
	  $(FAST_DESIGN) $(SWEEP_BAD)/tb/cygnus_demod_tb.sv $(SWEEP_BAD)/word_grid.json
	@sh scripts/expect_fail.sh probes 'clock_stop: the run failed' $(SWEEP_BAD)/probes.log \
	  python3 scripts/probe_check.py --design $(SWEEP_BAD)/word_grid.json --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs clock_stop --out $(SWEEP_BAD)
	@grep -E 'clock_stop_probe: fwd_clk_i stopped for (28|29) cycles as the core counted them on lane I, expected 30' \
	  $(SWEEP_BAD)/clock_stop.log || { echo "FAIL period_sweep-bad: no short stop of lane I in $(SWEEP_BAD)/clock_stop.log"; exit 1; }

# A copy of release 3.3's RTL whose write sides reset their clock-alive bit to 1. Where a flush has made
# a stopped lane unready before its clock comes back, the first edge back then changes the bit when the
# probe expects it to wait for the third edge with the hold low, or the other way round, so the probe
# must report such a stop miscounted. The bench itself passes.
SWEEP_ALIVE_BAD = $(CHECK_BAD)/period_sweep_alive

period-sweep-alive-bad: lane-reset-src $(CHECK_MODELS)
	@rm -rf $(SWEEP_ALIVE_BAD) && mkdir -p $(SWEEP_ALIVE_BAD)/rtl
	@cp $(LANE_RESET_SRC)/rtl/*.sv $(SWEEP_ALIVE_BAD)/rtl/
	@sed "/if (!wr_rst_n) begin/,/end else begin/s/wr_alive <= 1'b0;/wr_alive <= 1'b1;/" $(LANE_RESET_SRC)/rtl/lane_fifo.sv \
	  > $(SWEEP_ALIVE_BAD)/rtl/lane_fifo.sv
	@if cmp -s $(LANE_RESET_SRC)/rtl/lane_fifo.sv $(SWEEP_ALIVE_BAD)/rtl/lane_fifo.sv; then \
	  echo "FAIL period_sweep-alive-bad: no reset of wr_alive to change in $(LANE_RESET_SRC)/rtl/lane_fifo.sv"; exit 1; fi
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; json.dump(d, open(sys.argv[4], "w"), indent=1)' \
	  $(FAST_DESIGN) $(LANE_RESET_SRC)/rtl/ $(SWEEP_ALIVE_BAD)/rtl/ $(SWEEP_ALIVE_BAD)/alive_one.json
	@sh scripts/expect_fail.sh probes 'clock_stop: the run failed' $(SWEEP_ALIVE_BAD)/probes.log \
	  python3 scripts/probe_check.py --design $(SWEEP_ALIVE_BAD)/alive_one.json --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs clock_stop --out $(SWEEP_ALIVE_BAD)
	@grep -E 'clock_stop_probe: fwd_clk_. stopped for [0-9]+ cycles as the core counted them on lane ., expected [0-9]+, unready at its first edge back' \
	  $(SWEEP_ALIVE_BAD)/clock_stop.log || { echo "FAIL period_sweep-alive-bad: no stop of an unready lane miscounted in $(SWEEP_ALIVE_BAD)/clock_stop.log"; exit 1; }
	@grep -q '^BENCH PASS' $(SWEEP_ALIVE_BAD)/clock_stop.log \
	  || { echo "FAIL period_sweep-alive-bad: the bench failed too, so the probe was not the only check to see it"; exit 1; }

# The grade's vectors from its own design file, which must equal those that the bench reads (made
# from release 1.1's design file at 941 ps) but for the line that names the command
FAST_CASES = build/checks/fast_cases

.PHONY: fast-cases fast-cases-bad
fast-cases: lane-reset-src
	@sh scripts/compare_cases.sh $(FAST_DESIGN) $(FAST_CASES) $(LANE_RESET_SRC)/tests/cases

# A copy of the design file at 2.4 ns, where the 10-cycle stop of one clock lasts 12 words and
# overflows the running lane, must give other clock_stop vectors
FAST_CASES_BAD = $(CHECK_BAD)/fast_cases

fast-cases-bad: lane-reset-src
	@mkdir -p $(FAST_CASES_BAD)
	@sed 's/"period_ns": 0.87,/"period_ns": 2.4,/' $(FAST_DESIGN) > $(FAST_CASES_BAD)/core_2400ps.json
	@sh scripts/expect_fail.sh fast_cases 'differ from the bench' $(FAST_CASES_BAD)/compare.log \
	  sh scripts/compare_cases.sh $(FAST_CASES_BAD)/core_2400ps.json $(FAST_CASES_BAD)/cases $(LANE_RESET_SRC)/tests/cases
	@grep -q 'clock_stop/params.hex' $(FAST_CASES_BAD)/cases.diff \
	  || { echo "FAIL fast_cases-bad: clock_stop/params.hex is not among the differences"; exit 1; }
