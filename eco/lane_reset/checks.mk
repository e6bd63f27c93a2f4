# Checks of release 3.3's lane reset handshake: the changed bench run from power-up states, the same
# run failing on release 3.2's RTL, and the four-state reset check's faulty inputs, one of them
# release 3.2's RTL

.PHONY: lane-reset-checks
lane-reset-checks: lane-reset-power-up lane-reset-bench-bad check-reset-xcheck-bad check-reset-xcheck-release-bad
