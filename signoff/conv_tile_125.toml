# ----------------------------------------------------------------------------
# conv_tile_125.toml  The tile at 125 MHz, flow platform views
# ----------------------------------------------------------------------------
include = "signoff/conv_tile_125.limits.toml"
design = "designs/conv_tile_125.json"

# The kit's density rules stay off. Its global minimums are rules of the
# chip, which Metal2, Metal3 and the top metals of the tile cannot meet
# alone (doc/integration.rst, section 5.6).

[files]
synth = "build/conv_tile_125/1_synth.v"
def = "build/conv_tile_125/6_final.def"
gds = "build/conv_tile_125/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/conv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_tile.shift.sdc"]

# Kit memories of the surrounding top, for the testbench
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

# Port budgets of the tile at clk 8.00 ns (doc/spec.rst, section 7.2),
# equal to those of constraints/periods.sdc. The chain inputs take the top's
# own scan port budget plus the wire across the top, so their entry comes
# first.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Shift mode: the scan ports at the top's scan budget, the rest at the
# functional budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched after the first placement"

