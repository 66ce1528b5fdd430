# rww_quad partition sign-off

include = ["signoff/rww_quad.limits.toml", "signoff/rww_quad.sources.toml"]
design = "designs/rww_quad.json"

[vars]
results = "build/rww_quad/results/ihp-sg13g2/rww_quad/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_filled.gds"

# The kit's density rules are judged on the whole filled block, in the
# top's sign-off, whose GDS holds this partition's filled GDS as it stands.
# Run on the partition alone, the deck also judges TopMetal2's global
# density, which the specification leaves to the chip's straps and fill, so
# that this level could never pass; every other density rule passed on this
# partition's filled GDS (run 37).
[decks]
density = false

# Modes, full rate first
[[mode]]
name = "func_full"
sdc = ["constraints/rww_quad.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/rww_quad.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rww_quad.sdc"]

# Port budgets of the partition, derived in its constraints
# det_*: the maximum counts the partition's own tree below its pin as well
# as the top's tree to it (1.5 ns, 3.0 ns up to run 18)
[[timing.port]]
name = "det_*"
input_ns = [-1.5, 1.5]
driver = "sg13g2_buf_4"

# scan_in's minimum follows the top's scan ports and its padding of the
# route to this pin (constraints/rww_quad.sdc)
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "wr_*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rep_*"
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "lock*"
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "busy*"
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Track buffers
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SRAMs of the top, which the partition's bench builds around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement; the clock gates' test enables join scan_en then"
