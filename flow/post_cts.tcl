# After the tree: port budgets follow the real clock arrivals, so the constraints are read
# again with the tree built, and then setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(MERGER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
