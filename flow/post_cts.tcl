# Timing repair after the clock tree
# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(BLIT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
