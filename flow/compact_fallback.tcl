# Release 2.0's fallback floorplan (design review, finding C2): three columns of two buffer banks
#
# Release 2.0's settings, with the buffer banks in three columns of two, centred in the core's height
# so that the derotator sits above and below them. The columns need 2.16 + 16.72 + 16.1 + 2 x 16.72 +
# 2.16 = 70.6 um east of the return band, so the band narrows to 23.3 um (its pins need 12.29 um) and
# the west units give up 0.5 um. It is built beside release 2.0 to compare the two at placement and
# global route; no release uses it.

source flow/compact.tcl

set build_dir build/compact_fallback
set return_channel {84.2 107.5}
set buffer_region {107.5 178.1}
set buffer_channel 16.1
set buffer_column_count 3
