# lysithea_rww ECO stage settings (flow/scripts/eco.tcl), read by flow/flow.mk
#
# The stage runs twice. First in scan_shift, where the hclk and channel
# trees both carry scan_clk and the AHB bridge's registers launch into the
# channel side's synchronizer and capture registers: the flow's own mode does
# not time that pair of trees together (run 24: -0.069 ns at the fast corner,
# 32 endpoints), and hold is repaired there to a 0.05 ns margin. Then in the
# flow's mode (func_full with scan_en free), which mends what the first
# session's routes broke there (run 28: the output setup of rw_req_* at
# -0.103 ns after the router had rerouted a trunk), and pads the channel
# tree's outputs for their hold in shift over the flat chip: their budgets
# count from the mean clock arrival at every register of the chip, the
# partitions' included, which the session works out from the partition pins
# and the partition's latency and register count from its abstract step
# (ECO_CHIP_*). That session's hold repair keeps 0.02 ns of setup, so that
# the padding does not cost the outputs' setup in function, and leaves
# 0.02 ns of hold on the padded outputs. Setup is repaired to 0.02 ns. The
# antenna rule is checked 5% under the kit's cumulative ratio, as in the
# partition (flow/scripts/eco.tcl).
TOP_ECO_MODES = scan_shift flow
TOP_ECO_ARGS = ECO_SETUP_MARGIN=0.02 ECO_HOLD_MARGIN=0.05 ECO_HOLD_SETUP_MARGIN=0.02 ECO_ANTENNA_TARGET=0.8 ECO_ANTENNA_MARGIN=0.05 ECO_ROUNDS=3 \
    ECO_CHIP_BLOCK=rww_quad ECO_CHIP_BLOCK_PIN=clk ECO_CHIP_BLOCK_LATENCY=$(QUAD_VIEWS)/rww_quad_latency_signoff_fast.txt \
    ECO_CHIP_BLOCK_REGISTERS=$(QUAD_VIEWS)/rww_quad_registers.txt ECO_CHIP_HOLD_MODES=flow ECO_CHIP_HOLD_CLOCK=clk_chan \
    ECO_CHIP_HOLD_CORNER=fast ECO_CHIP_HOLD_PORTS='rw_req_*' ECO_CHIP_HOLD_MARGIN=0.01 \
    ECO_CHIP_REFERENCE_PIN=u_chan_test_mux/u_mux/u_cell/X ECO_CHIP_HOLD_DONT_USE='sg13g2_dlygate*'
