# Checks of release 3.3's lane reset handshake: the changed bench run from power-up states on release
# 3.3's RTL, the same run failing on release 3.2's, and the four-state reset check's faulty input of
# release 3.2

.PHONY: lane-reset-checks
lane-reset-checks: lane-reset-power-up lane-reset-bench-bad check-reset-xcheck-release-bad
