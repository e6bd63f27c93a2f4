# Release 3.0 with every clock gate moved to the median of its registers before the trees are built,
# a trial of the core tree that no release uses

source flow/fast.tcl

set build_dir build/fast_gate_trial
set clock_gates_at_registers 1
