# Release 3.0's checks of our own

FAST_DESIGN = designs/fast.json
FAST_PROBE_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1].split()[0] for p in json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: fast-probes fast-probes-bad check-floorplan-fast check-floorplan-fast-bad

# Probe check of the grade: every bench run of its design file at the file's core period, and the
# smoothing bound taken from that period. Two runs are listed misses at 870 ps: clock_stop cannot
# place its 30-cycle stop (fast-clock-stop below), and meet_drop's sweep no longer reaches the
# offsets -3 to -1.
FAST_PROBE_MISSES = clock_stop meet_drop

fast-probes: loop-range-src $(CHECK_MODELS)
	@python3 scripts/probe_check.py --design $(FAST_DESIGN) --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs $(FAST_PROBE_RUNS) $(MEET_RUNS) --listed-misses $(FAST_PROBE_MISSES) --out build/checks/fast_probes

# The grade's design file with core_clk at 700 ps, where the workload run's NCO update comes 17
# cycles after its sample. The check must fail on the loop's 16-cycle bound, which shows that the
# bench ran at the file's period, and it must print the smoothing bound for 700 ps.
FAST_PROBES_BAD = $(CHECK_BAD)/fast_probes

fast-probes-bad: loop-range-src $(CHECK_MODELS)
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
FAST_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --derivative flow/fast.tcl --signoff signoff/cygnus_demod_fast.toml \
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

# The bench's clock_stop run cannot run at 870 ps. It stops lane I for a whole number of 2 ns words
# that must hold exactly the stop's core cycles, and from 866.7 to 875 ps 13 words hold 28 or 29
# cycles and 14 words 31 or 32, so its 30-cycle stop has no place. The same run at 880 ps, where
# every stop of the run (10, 30, 63 and 64 cycles) has a place, stands in.
FAST_CLOCK_STOP = build/checks/fast_clock_stop

.PHONY: fast-clock-stop
fast-clock-stop: loop-range-src $(CHECK_MODELS)
	@mkdir -p $(FAST_CLOCK_STOP)
	@sed 's/"period_ns": 0.87,/"period_ns": 0.88,/' $(FAST_DESIGN) > $(FAST_CLOCK_STOP)/core_880ps.json
	@if cmp -s $(FAST_DESIGN) $(FAST_CLOCK_STOP)/core_880ps.json; then \
	  echo "FAIL clock_stop: no core period of 0.87 ns to change in $(FAST_DESIGN)"; exit 1; fi
	@python3 scripts/probe_check.py --design $(FAST_CLOCK_STOP)/core_880ps.json --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs clock_stop --out $(FAST_CLOCK_STOP)
