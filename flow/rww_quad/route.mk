# rww_quad clock tree and routing settings

# Reports
# The clock gates' test enable is the scan_en input, which gates the clock
# ahead of the reference pin of the port budgets, where the stage reports'
# report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The Liberty fanout limit of 8 binds the clock nets too. The clock nets get
# no wider rule, because their routes past the SRAMs share the strip with
# every other net. Timing is repaired after the tree by POST_CTS_TCL, once the
# port budgets follow the tree.
# Buffers 400 um apart cost a buffer's delay and little wire, where 100 um
# apart put five buffers in a row on the way across a band.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 400 -apply_ndr none
# A spine down the side strip feeds one buffer a band, and repeaters take
# every signal between bands through the strip (flow/scripts/clock_spine.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/clock_spine.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Timing repair
# Buffer removal would take the strip repeaters out again. Hold takes a
# margin that the extracted routes do not use up (the first routed run missed
# by 0.12 ns at the fast corner with 0.03). Sign-off's extraction of run 16
# read nets estimated over 30 fF on the global routes at 1.13 to 1.35 times
# the estimate in the median and up to 3 times at the tail (report_tag[0]:
# 194 fF estimated, 377 fF extracted, against 300), while short nets read
# lower than estimated. A capacitance margin of 50% and a slew margin of 60%
# (1.0 ns at the slow corner) keep long nets inside their limits after
# extraction, and the slews that a long net leaves out of the setup
# estimate.
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 0.10
export CAP_MARGIN = 50
export SLEW_MARGIN = 60

# Global route
# Diodes at the input pins, and the strip's routing capacity. Antennas are
# repaired after detailed routing: the repair on global routes spent over 20
# minutes in incremental maze routing after its first 389 diodes.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/rww_quad/pre_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# The partition's subtrees are balanced again on the global routes, and
# the design and timing repair of the step follows the balance in the same
# session (flow/scripts/route_balance.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_balance.tcl

# Detailed route
# One more antenna round with margin follows the flow's own.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/antenna_margin.tcl

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
