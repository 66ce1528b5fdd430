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
TOP_ECO_MODES = scan_shift flow
TOP_ECO_ARGS = ECO_SETUP_MARGIN=0.02 ECO_HOLD_MARGIN=0.05 ECO_ANTENNA_TARGET=0.8 ECO_ROUNDS=3
