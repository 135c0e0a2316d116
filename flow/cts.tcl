# After the tree: port budgets against the built tree, then timing repair

# The SDC is read again once the tree exists, so that at_mean_arrival gives each port
# budget a reference pin at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
