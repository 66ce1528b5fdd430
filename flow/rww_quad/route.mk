# rww_quad clock tree and routing settings

# Clock tree
# The Liberty fanout limit of 8 binds the clock nets too. The clock nets get
# no wider rule, because their routes past the SRAMs share the strip with
# every other net. Timing is repaired after the tree by POST_CTS_TCL, once the
# port budgets follow the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 100 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/strip_routing.tcl

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
