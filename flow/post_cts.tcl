# Timing repair after the clock tree

# Read the constraints against the tree
# The port delays count from the mean clock arrival of the registers, which exists only once
# the tree is built, so the flow's own repair before this hook is skipped.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
