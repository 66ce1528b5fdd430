# lysithea_rww ECO stage settings (flow/scripts/eco.tcl), read by flow/flow.mk
#
# The stage runs twice. First in scan_shift, where the hclk and channel
# trees both carry scan_clk and the AHB bridge's registers launch into the
# channel side's synchronizer and capture registers: the flow's own mode does
# not time that pair of trees together (run 24: -0.069 ns at the fast corner,
# 32 endpoints), and hold is repaired there to a 0.05 ns margin. Then in the
# flow's mode (func_full with scan_en free), which mends only what the first
# session's routes broke there (run 28: the output setup of rw_req_* at
# -0.103 ns after the router had rerouted a trunk); a session that finds
# nothing below 0 changes nothing. Setup is repaired to 0.02 ns.
# In scan_shift the outputs keep 0.10 ns more hold (ECO_OUTPUT_HOLD_EXTRA):
# their budgets count from the mean clock arrival at the registers, which
# over the flat chip lies 0.130 ns later at the fast corner than over the
# top's own registers (make flat-timing on the layouts of e29afc8:
# rw_req_valid -0.007 ns flat, +0.123 ns in the top's sign-off). With the
# 0.05 ns hold margin, each output then keeps about 0.02 ns flat.
TOP_ECO_MODES = scan_shift flow
TOP_ECO_ARGS = ECO_SETUP_MARGIN=0.02 ECO_HOLD_MARGIN=0.05 ECO_OUTPUT_HOLD_EXTRA=0.10 ECO_ANTENNA_TARGET=0.8 ECO_ROUNDS=3
