# Timing repair on the built tree

# Read the constraints again
# Port budgets count from the mean clock arrival at the registers, which
# is measured only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [file normalize [info script]]] corner_rc.tcl]
estimate_parasitics -placement

# Split clock nets of more than 8 sinks
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]

# Balance gated, free and SRAM subtrees to one window
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
global_connect
detailed_placement

# Read the constraints again on the balanced tree
# The port budgets follow the new mean arrival.
source $::env(FLOW_SDC_FILE)

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
