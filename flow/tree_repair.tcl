# the constraints are read again so that the port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
