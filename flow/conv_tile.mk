# ----------------------------------------------------------------------------
# conv_tile.mk  Sources and constraints of the hardened tile
# ----------------------------------------------------------------------------

conv_tile_TOP         = conv_tile
conv_tile_RTL         = rtl/clock_gate.v rtl/booth_encoder.v rtl/lane.v rtl/conv_tile.v
conv_tile_SDC         = constraints/conv_tile.func.sdc
conv_tile_BLACKBOXES  =
conv_tile_LIBS        =
conv_tile_LEFS        =
conv_tile_FAST_LIBS   =
conv_tile_SCRIPTS     =
conv_tile_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
conv_tile_CLOCKS      = clk
conv_tile_CONSTANTS   =
