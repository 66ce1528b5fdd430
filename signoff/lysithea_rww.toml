# Lysithea-RWW top sign-off

include = ["signoff/lysithea_rww.limits.toml", "signoff/lysithea_rww.sources.toml"]
design = "designs/lysithea_rww.json"

[vars]
results = "build/lysithea_rww/results/ihp-sg13g2/lysithea_rww/base"
quad = "build/rww_quad/results/ihp-sg13g2/rww_quad/base"
quad_views = "build/rww_quad/abstract"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_filled.gds"

# The kit's density rules on the filled GDS
[decks]
density = true

# The kit's extra rules are left out at this level, as the release bars
# leave them out above 10,000 cells. On the filled top, two of their decks
# each grew past 18 GB and the kernel stopped them for lack of memory with
# the machine otherwise idle (run 37, and extra0 at 40.5 GB in run 36). The
# partition's sign-off runs them on the same cells and filler.
extra_rules = false

# Modes, full rate first
[[mode]]
name = "func_full"
sdc = ["constraints/lysithea_rww.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/lysithea_rww.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lysithea_rww.sdc"]

# Rate sources in shift, where the rate mux keeps running on them
[[timing.clock]]
name = "clk_full"
modes = ["scan_shift"]
period_ns = 8.680
uncertainty_ns = [0.050, 0.304]

[[timing.clock]]
name = "clk_slow"
modes = ["scan_shift"]
period_ns = 13.020
uncertainty_ns = [0.050, 0.456]

# Functional ports in shift, against the mean scan_clk arrival
[[timing.port]]
name = "det_*"
modes = ["scan_shift"]
input_ns = [0.4, 4.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fmt_*"
modes = ["scan_shift"]
input_ns = [0.4, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rw_req_ready"
modes = ["scan_shift"]
input_ns = [0.4, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rw_req_*"
modes = ["scan_shift"]
output_ns = [0.0, 3.9]
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports: a quarter of the shift period to the tester on each side
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.4, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports in functional modes, where the chain ends are plain register outputs
[[timing.port]]
name = "scan_in[18]"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out[18]"
output_ns = [0.0, 4.5]
load_ff = 20

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 4.5]
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.4, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock and reset pins
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "chan_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hresetn"
driver = "sg13g2_buf_4"

# SRAMs of the top and of the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition
[[macro]]
name = "rww_quad"
lef = "$quad_views/rww_quad.lef"
gds = "$quad/6_filled.gds"
lib = { slow = "$quad_views/rww_quad_slow.lib", typical = "$quad_views/rww_quad_typ.lib", fast = "$quad_views/rww_quad_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement; the clock gates' test enables join scan_en then"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_hwdata[15]"]
reason = "the register map decodes ahb_haddr[11:0] of a 4 KB window; burst type, protection and lock do not change a zero-wait register access, and IDLE and BUSY get the same OKAY response, so htrans[0] is not read; bit 15 is no writable field of any register"

# Resets in shift
[[crossing]]
scheme = "other"
from = ["chan_rst_n", "hresetn"]
modes = ["scan_shift"]
reason = "scan_mode holds every reset inactive behind its synchronizer in shift"

# Resets
[[crossing]]
scheme = "reset"
from = ["chan_rst_n"]
modes = ["func_full", "func_slow"]
reason = "channel reset pin, taken asynchronously by the channel, bridge and rate mux reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func_full", "func_slow"]
reason = "fabric reset pin, taken asynchronously by the fabric reset synchronizer"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["bridge_request"]
reason = "four-phase request from the fabric side, synchronized on clk_chan"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_acknowledge", "bridge_armed"]
reason = "acknowledge and armed state of the channel side, synchronized on hclk"

# Register bridge data
[[crossing]]
scheme = "qualified"
from = ["bridge_write", "bridge_address", "bridge_write_data", "u_bridge_ahb/bridge_write_data"]
reason = "access held stable while the request is high, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge_read_data"]
reason = "read data held stable while the acknowledge is high, used after the synchronized acknowledge"

# Rate mux
[[crossing]]
scheme = "static"
from = ["rate_slow"]
reason = "rate select written only between wraps; each source keeps a registered copy half a cycle ahead of its enable flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux/full_request_sync", "u_rate_mux/slow_request_sync"]
gated_by = ["u_rate_mux/full_enable", "u_rate_mux/slow_enable"]
reason = "each source's request waits for the other source's synchronized request to fall, through a synchronizer on its own clock; the other source's gate enable, which is the clock mux's select for that source, also holds it off"

[[crossing]]
scheme = "other"
from = ["u_rate_mux/full_enable", "u_rate_mux/slow_enable"]
to = ["u_rate_mux/u_slow_sync/stage_meta", "u_rate_mux/u_full_sync/stage_meta"]
reason = "the other source's gate enable holds a request off beside its synchronized request; both come from the other source's clock on opposite edges (request on the rising, enable on the falling edge) and never move in opposite directions at one edge, so the AND ahead of the first stage cannot glitch; the rate-switch simulation measures every clk_chan phase"
