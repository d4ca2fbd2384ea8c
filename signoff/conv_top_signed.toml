# ----------------------------------------------------------------------------
# conv_top_signed.toml  Sign-off configuration of the top after ECO signed_out
# ----------------------------------------------------------------------------
include = "signoff/conv_top.limits.toml"
design = "designs/conv_top_signed.json"
related_clocks = [["clk", "axil_clk"]]

# The kit's density rules stay off. Its global Activ minimum is a rule of
# the chip, which the top cannot meet alone (doc/integration.rst, section
# 5.6).

# The reference netlist is the patched RTL's own synthesis. The layout is
# release 1.1's routed top with the ECO's cells placed and routed into it.
[files]
synth = "build/conv_top_signed/synth/1_synth.v"
def = "build/conv_top_signed/6_final.def"
gds = "build/conv_top_signed/6_final.gds"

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
lef = "build/conv_tile/views/conv_tile.lef"
gds = "build/conv_tile/6_final.gds"
lib = { slow = "build/conv_tile/views/conv_tile_slow.lib", typical = "build/conv_tile/views/conv_tile_typ.lib", fast = "build/conv_tile/views/conv_tile_fast.lib" }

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
reason = "flops become scan flops at the floorplan and are stitched after the first placement, and the ECO's new flops are stitched into the chains"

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

# ============================================================================
# ECO
# ============================================================================

# The start is release 1.1's routed top. Its ports, pins, outline, placed
# cells and clock tree stay. New cells are the patch's cones, its flops,
# their port buffer and their repair buffers, all placed where fill cells
# were.
[frozen]
start = "build/conv_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the patch's 19 flops, which the clock tree gains as sinks
    "u_axil_regs.write_data[26]*",
    "u_axil_regs.layer_signed_out*",
    "u_axil_regs.cfg_signed_out*",
    "u_requantizer.negative*",
    "u_requantizer.g_byte[*].value[7]*",
    # the one clock buffer added: the result gate's only leaf was full once
    # the new flag joined it, so the seven new value flops get their own
    "signed_out_tree_buffer_0",
    # gates that fed only the old data pins of changed registers, swept
    # once the new cones took their place
    "_12926_", "_12927_", "rebuffer150",
    "rebuffer3451", "rebuffer3452", "rebuffer3454", "rebuffer3462", "rebuffer3464", "rebuffer3465",
    "rebuffer3469", "rebuffer3471", "rebuffer3472", "rebuffer3473", "rebuffer3474",
    "rebuffer6745", "rebuffer6747", "rebuffer6749",
]
reason = "the ECO adds 19 flops and one clock buffer to the tree, sweeps 17 gates left without loads, and places its new cells on sites that fill cells held, which sign-off does not count; no other cell of the start is removed, moved or resized"

# Bounds of the ECO, derived from the patch's synthesis. The patched top
# synthesizes to 13,821 cells against release 1.1's 13,426. Its changed
# registers' fan-in cones hold 466 cells (446 gates, 19 flops and a tie
# cell), which are copied whole.
[[goal]]
figure = "cells_added"        # the 466 cone cells, a port buffer, clock and repair buffers: 18% over the cones
max = 550

[[goal]]
figure = "cells_removed"      # the start's gates that fed only the old data pins of the 65 changed registers (17), twice over
max = 34

[[goal]]
figure = "cells_resized"      # start cells are held in every repair
max = 0

[[goal]]
figure = "cells_moved"        # start cells are held in every legalization
max = 0

[[goal]]
figure = "nets_rerouted"      # the cones' 557 nets and 101 start nets that gain loads, plus neighbours the router moves
max = 1000
