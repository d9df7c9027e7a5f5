# Timing repair after the clock tree

# Read the constraints again on the built tree
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
