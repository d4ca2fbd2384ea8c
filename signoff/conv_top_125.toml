# ----------------------------------------------------------------------------
# conv_top_125.toml  The top at 125 MHz, flow platform views
# ----------------------------------------------------------------------------
include = "signoff/conv_top_125.limits.toml"
design = "designs/conv_top_125.json"
related_clocks = [["clk", "axil_clk"]]

# The kit's density rules stay off. Its global Activ minimum is a rule of
# the chip, which the top cannot meet alone (doc/integration.rst, section
# 5.6).

[files]
synth = "build/conv_top_125/1_synth.v"
def = "build/conv_top_125/6_final.def"
gds = "build/conv_top_125/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/conv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_top.shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened tile
[[macro]]
name = "conv_tile"
lef = "build/conv_tile_125/views/conv_tile.lef"
gds = "build/conv_tile_125/6_final.gds"
lib = { slow = "build/conv_tile_125/views/conv_tile_slow.lib", typical = "build/conv_tile_125/views/conv_tile_typ.lib", fast = "build/conv_tile_125/views/conv_tile_fast.lib" }

# Ports the locked limits leave open
# In func mode the scan ports carry no traffic; they get the stream budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Resets and scan
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own domain's synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched after the first placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep"]
reason = "every output beat carries eight bytes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register field reaches above bit 26 (LAYER signed_out), and bits outside the fields ignore writes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one after each tile exit and one where a chain changes from clk to axil_clk"
