# rww_quad ECO stage settings (flow/scripts/eco.tcl), read by flow/flow.mk
#
# The routed database is extracted as sign-off extracts it, and what that
# shows is mended there: run 20's setup miss of -0.147 ns on a strip wire
# that the global routes had put at +0.20 ns, and its two strip repeaters
# over the antenna ratio. Setup is repaired to a 0.05 ns margin and hold
# only below 0.02 ns (run 20 held +0.050 ns), so that the stage changes few
# cells. A gate over the antenna ratio takes the drive of its family whose
# gate area brings it under 0.8 of the ratio. The antenna rule is checked
# 5% under the kit's cumulative ratio, whose gates in the last 5% the
# stricter antenna deck can read over it (flow/scripts/eco.tcl).
QUAD_ECO_ARGS = ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.02 ECO_ANTENNA_TARGET=0.8 ECO_ANTENNA_MARGIN=0.05 ECO_ROUNDS=3
