# Release 3.0 (core_clk at 870 ps): the symbol queue and the timing loop's own assertions behind the
# patched loop, with the lanes from 500 ppm slow to 500 ppm fast (formal/README.rst, section Release 3.0
# core at 870 ps). The tasks run one at a time, a proof on two solver processes. FORMAL_FAST_CI is the
# quick set.
FORMAL_FAST_CI = fast.sby:prove fast.sby:cycles14
FORMAL_FAST = $(FORMAL_FAST_CI) fast.sby:tight fast.sby:cover fast.sby:slow fast.sby:release

.PHONY: formal-fast formal-fast-ci
formal-fast: loop-range-src
	@sh scripts/formal.sh "$(FORMAL_RUN)" build/formal $(FORMAL_FAST)

formal-fast-ci: loop-range-src
	@sh scripts/formal.sh "$(FORMAL_RUN)" build/formal $(FORMAL_FAST_CI)
