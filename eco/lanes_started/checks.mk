# Release 3.2's spare check and the faulty inputs of its chain check and hold-exception proof

METAL_DB = $(METAL)/cygnus_demod.odb
METAL_CHAINS = $(METAL)/scan_chains.txt
METAL_CHECK_VARS = CHECK_STAGE=fast/metal CHECK_DB=$(METAL_DB) CHECK_DESIGN=eco/lanes_started/design.json \
  CHECK_FLOORPLAN=$(FAST)/floorplan/cygnus_demod.def CHECK_CHAINS=$(METAL_CHAINS)
METAL_NETLIST = build/checks/fast/metal/cygnus_demod.v
METAL_BAD = build/checks/fast/metal/bad
METAL_SPARE_CHECK = $(METAL)/check

.PHONY: metal-spare-check metal-chain-check-bad metal-exception-proof-bad

$(METAL_SPARE_CHECK)/cells.tsv: $(METAL_DB) scripts/spare_dump.tcl
	@mkdir -p $(@D)
	@SPARE_DB=$(METAL_DB) SPARE_OUT=$(METAL_SPARE_CHECK) $(CHECK_PNR_RUN) scripts/spare_dump.tcl > $(METAL_SPARE_CHECK).log 2>&1 \
	  || { echo "FAIL spare_check: no tables of $(METAL_DB), see $(METAL_SPARE_CHECK).log"; exit 1; }

# Used and unused spares by kind, what the register block's islands have left, and release 3.1's
# checks on the unused ones
metal-spare-check: metal
	@$(MAKE) --no-print-directory $(METAL_SPARE_CHECK)/cells.tsv
	python3 scripts/spare_check.py $(METAL_SPARE_CHECK)

# The used spare flip-flop left off its chain in a copy of the chain file
metal-chain-check-bad: metal
	@FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory $(METAL_NETLIST) $(CHECK_MODELS) $(METAL_CHECK_VARS)
	@mkdir -p $(METAL_BAD)
	@python3 scripts/chain_fault.py --spare $(METAL_CHAINS) $(METAL_BAD)/scan_chains_spare_off.txt
	@sh scripts/expect_fail.sh scan_shift 'used spare spare_[a-z0-9_]+ \(SE on [^)]+\) is on no chain' $(METAL_BAD)/chain_cover.log \
	  python3 scripts/scan_shift.py --database $(METAL_DB) --netlist $(METAL_NETLIST) \
	  --chains $(METAL_BAD)/scan_chains_spare_off.txt --models $(CHECK_MODELS) --sim "$(CHECK_SIM_RUN)" \
	  --log $(METAL_BAD)/chain_cover_sim.log

# The first used spare flip-flop's SE put back on its island's low tie net, its other pins left as
# they are
metal-exception-proof-bad: metal
	@FLOW_SETTINGS=flow/fast.tcl $(MAKE) --no-print-directory $(METAL_NETLIST) $(METAL_CHECK_VARS)
	@mkdir -p $(METAL_BAD)
	@awk '/^ *[^ .]/ {spare = $$1 ~ /^SDF/ && $$2 ~ /^spare_/ ? $$2 : ""} \
	  !done && spare != "" && /\.SE\(/ {island = spare; sub(/_[^_]*$$/, "", island); \
	    if (index($$0, ".SE(" island "_low)") == 0) {sub(/\.SE\([^)]*\)/, ".SE(" island "_low)"); done = 1}} \
	  {print} END {exit !done}' $(METAL_NETLIST) > $(METAL_BAD)/spare_se_tied.v \
	  || { echo "FAIL exception_proof-bad: no used spare flip-flop in $(METAL_NETLIST)"; exit 1; }
	@sh scripts/expect_fail.sh exception_proof 'SE of used spare spare_[a-z0-9_]+ is held at 0 by a tie cell' \
	  $(METAL_BAD)/exception_proof_spare.log \
	  python3 scripts/exception_proof.py --netlist $(METAL_BAD)/spare_se_tied.v --liberty $(EXCEPTION_LIBS)
