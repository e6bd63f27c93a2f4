# Release 3.2's bench runs and their faulty inputs

LANES_STARTED_DESIGN = eco/lanes_started/design.json
LANES_STARTED_BENCH = build/lanes_started_bench
LANES_STARTED_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(LANES_STARTED_DESIGN)"))["clocks"][0]["period_ns"])')

# One simulation for each plusargs entry of the design file, with +period_ns of its first clock last, as the
# sign-off runs them. LANES_STARTED_RUN_RTL and LANES_STARTED_RUN_TB take another RTL or bench folder.
LANES_STARTED_RUN_NAME ?= lanes_started_bench
LANES_STARTED_RUN_RTL ?= $(LANES_STARTED_SRC)/rtl
LANES_STARTED_RUN_TB ?= $(LANES_STARTED_SRC)/tb
LANES_STARTED_RUN_OUT ?= $(LANES_STARTED_BENCH)/patched

.PHONY: lanes-started-bench lanes-started-bench-runs lanes-started-bench-bad lanes-started-bench-signoff lanes-started-meet

lanes-started-bench: lanes-started-src $(CHECK_MODELS)
	@$(MAKE) --no-print-directory lanes-started-bench-runs

lanes-started-bench-runs: $(CHECK_MODELS)
	@mkdir -p $(LANES_STARTED_RUN_OUT)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LANES_STARTED_DESIGN) > $(LANES_STARTED_RUN_OUT)/runs.txt
	@files=$$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3]) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(LANES_STARTED_DESIGN) $(LANES_STARTED_SRC)/rtl/ $(LANES_STARTED_RUN_RTL)/); \
	passed=0; failed=""; \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(LANES_STARTED_RUN_OUT)/$$run.log; \
	  $(SIM_RUN) --top cygnus_demod_tb $(CHECK_MODELS) $(LANES_STARTED_RUN_TB)/models/*.sv $$files $(LANES_STARTED_RUN_TB)/cygnus_demod_tb.sv \
	    $$plusargs +period_ns=$(LANES_STARTED_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$run"; \
	    { grep ' ERROR ' $$log || tail -5 $$log; } | sed "s/^/$$run: /"; \
	  fi; \
	done < $(LANES_STARTED_RUN_OUT)/runs.txt; \
	if [ -n "$$failed" ] || [ $$passed -eq 0 ]; then \
	  echo "FAIL $(LANES_STARTED_RUN_NAME): $$passed passed, failed:$${failed:- none run}, logs in $(LANES_STARTED_RUN_OUT)"; exit 1; \
	fi; \
	echo "PASS $(LANES_STARTED_RUN_NAME): $$passed runs of $(LANES_STARTED_DESIGN) passed, logs in $(LANES_STARTED_RUN_OUT)"

# Release 3.1's bench (release 1.1's, in build/loop_range_src) must fail at ID on release 3.2's RTL, and release
# 3.2's bench must fail at lanes_started on release 3.1's RTL
lanes-started-bench-bad: lanes-started-src loop-range-src $(CHECK_MODELS)
	@sh scripts/expect_fail.sh lanes_started_old_bench 'ID after reset: register 0x000 reads 43474e32, expected 43474e31' \
	  $(LANES_STARTED_BENCH)/old_bench.log \
	  $(MAKE) --no-print-directory lanes-started-bench-runs LANES_STARTED_RUN_NAME=lanes_started_old_bench \
	  LANES_STARTED_RUN_TB=$(LOOP_RANGE_SRC)/tb LANES_STARTED_RUN_OUT=$(LANES_STARTED_BENCH)/old_bench
	@sh scripts/expect_fail.sh lanes_started_old_rtl 'lanes_started \(EVENTS\[6\]\) must be 1' \
	  $(LANES_STARTED_BENCH)/old_rtl.log \
	  $(MAKE) --no-print-directory lanes-started-bench-runs LANES_STARTED_RUN_NAME=lanes_started_old_rtl \
	  LANES_STARTED_RUN_RTL=$(LOOP_RANGE_SRC)/rtl LANES_STARTED_RUN_OUT=$(LANES_STARTED_BENCH)/old_rtl

lanes-started-bench-signoff: lanes-started-src
	signoff run signoff/cygnus_demod_metal.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_metal -j 4

# The runs of requests that meet, with the probes bound in. meet_events clears lanes_started against its
# event.
lanes-started-meet: lanes-started-src $(CHECK_MODELS)
	@python3 scripts/probe_check.py --design $(LANES_STARTED_DESIGN) --sim "$(SIM_RUN)" --models $(CHECK_MODELS) \
	  --runs $(MEET_RUNS) --out $(LANES_STARTED_BENCH)/meet
