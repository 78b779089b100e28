# Port budgets against the built tree, then timing repair

# at_mean_arrival gives the port delays a reference pin only once the tree
# exists, so the constraints are read again here and repair follows them.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
