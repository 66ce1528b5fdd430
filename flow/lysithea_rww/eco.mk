# lysithea_rww ECO stage settings (flow/scripts/eco.tcl), read by flow/flow.mk
#
# The stage times scan_shift, where the hclk and channel trees both carry
# scan_clk and the AHB bridge's registers launch into the channel side's
# synchronizer and capture registers: the flow's own mode does not time
# that pair of trees together (run 24: -0.069 ns at the fast corner, 32
# endpoints). Hold is repaired there to a 0.05 ns margin. In the functional
# modes those endpoints end crossings between hclk and the channel clock,
# bounded by a maximum delay of one period; sign-off times them there.
TOP_ECO_ARGS = ECO_MODE=scan_shift ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.05 ECO_ANTENNA_TARGET=0.8 \
    ECO_ROUNDS=3
