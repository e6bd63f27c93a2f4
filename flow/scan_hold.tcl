# Scan chain hold, repaired in functional mode
#
# The functional constraints drop hold on SI, since scan_en is 0 there. Shift mode clocks every
# chain through the same trees, so hold on SI is put back here and repaired with the rest. A chain
# passes from one clock domain to another only through a lockup latch, whose path has no hold
# requirement between the functional clocks.
unset_path_exceptions -hold -to [get_pins -hierarchical */SI]
set_false_path -hold -from [get_cells -quiet scan_lockup_*]
