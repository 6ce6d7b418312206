# port budgets follow the built tree: the SDC is read again with the tree in place, then setup and hold
# are repaired at both corners
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
