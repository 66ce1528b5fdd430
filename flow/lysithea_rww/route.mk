# lysithea_rww clock tree and routing settings

# Reports
# The clock and scan test muxes select the clock ahead of the reference pin
# of the port budgets, where the stage reports' report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# Clock tree
# Trunks, mux placement and the partition branches are built by
# PRE_CTS_TCL. The tree builder makes only the trees of the top's own
# registers and clock gates, and the top's tree is then delayed to meet the
# partitions' registers before timing repair.
# Buffers 400 um apart cost a buffer's delay and little wire, where 100 um
# apart cost 1.3 ns per mm across the top strip.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 400 -apply_ndr none
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export QUAD_LATENCY_FILE = $(QUAD_VIEWS)/rww_quad_latency_slow.txt

# Timing repair
# The first routed top missed hold by 0.29 ns at the slow corner with a
# margin of 0.03 ns, and capacitance by up to 28% on long nets. Sign-off's
# extraction of run 17 read nets estimated over 30 fF on the global routes
# at 1.18 to 1.5 times the estimate in the median and up to 3.3 times at the
# tail, and the channel registers' decode nets, 700 um long on sg13g2_nor2_1
# drivers, slewed 2.9 ns against 2.507 and cost 1.2 ns of setup. A
# capacitance margin of 50% and a slew margin of 60% (1.0 ns at the slow
# corner) buffer such nets on the global routes.
# Setup is repaired to 0.5 ns on the global routes: the mapper's paths read
# met there with no margin and 0.49 ns short after extraction (run 21); a
# trial from run 21's tree with this margin met setup at sign-off (+0.068 ns,
# run 23).
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.5
export CAP_MARGIN = 50
export SLEW_MARGIN = 60

# Detailed route
# One more antenna round with margin after the flow's own
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/antenna_margin.tcl

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global route
# Diodes beside the gates that the partitions drive. The top's groups are
# balanced again on the global routes, and the step's repair follows the
# balance (flow/lysithea_rww/post_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lysithea_rww/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lysithea_rww/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
