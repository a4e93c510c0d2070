# Setup repair on the legal placement, before the clock tree
# Hold waits for the tree, since ideal clocks would only put buffers in the wrong places.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
