# Release 3.2's masks, from a layer-by-layer XOR of its GDS with release 3.1's

METAL_MASKS_BAD = $(FAST)/metal_masks_bad

# The DEF reader of the GDS merge puts the two return-stage regions on 31/0, which the kit's layer map
# does not list, so the comparison is given that name.
METAL_MASKS_RUN = python3 scripts/gds_layers.py --held V4,M5,V5,M6,V6,M7 --name 31/0=REGIONS

.PHONY: metal-masks metal-masks-bad

metal-masks: metal
	$(METAL_MASKS_RUN) $(FAST)/spare/cygnus_demod.gds $(FAST)/metal/cygnus_demod.gds $(FAST)/metal/masks.txt

# One NOR2 or NAND2 gate moved one site east must fail on the base layers alone, and one M5 wire moved
# one track on M5 alone
metal-masks-bad: spare
	python3 scripts/gds_fault.py $(FAST)/spare/cygnus_demod.gds $(METAL_MASKS_BAD)/cell.gds cell
	python3 scripts/gds_fault.py $(FAST)/spare/cygnus_demod.gds $(METAL_MASKS_BAD)/m5.gds m5
	@sh scripts/expect_fail.sh gds_layers 'gds_layers: [^:]+: base layers differ: [^:]+$$' $(METAL_MASKS_BAD)/cell.log \
	  $(METAL_MASKS_RUN) $(METAL_MASKS_BAD)/cell.gds $(FAST)/spare/cygnus_demod.gds $(METAL_MASKS_BAD)/cell.txt
	@sh scripts/expect_fail.sh gds_layers 'gds_layers: [^:]+: held layers differ: M5 drawing \(50/0\)$$' $(METAL_MASKS_BAD)/m5.log \
	  $(METAL_MASKS_RUN) $(METAL_MASKS_BAD)/m5.gds $(FAST)/spare/cygnus_demod.gds $(METAL_MASKS_BAD)/m5.txt
