# Timing repair against the built tree
# SDC_FILE is unset at this step, so the SDC comes under a name of our own. Read again once the tree
# is built, it counts the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LOUVER_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
