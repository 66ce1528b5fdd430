# Timing repair on the built tree

# Read the constraints again
# Port budgets count from the mean clock arrival at the registers, which
# is measured only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
