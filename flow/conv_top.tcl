# ----------------------------------------------------------------------------
# conv_top.tcl  Layout settings of the top level
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The core holds the top's cells, the sixteen SRAM outlines and the four
# tile outlines at 56%, and is 1.25 times as wide as it is tall. The cell
# area is that of the frozen RTL's synthesis with every flop as its scan
# twin.
#
#   top cells (13,261, of them 3,816 flops)                      287,496 um2
#   SRAMs (eleven 512x64, two 512x32, 64x64, 256x48, 2P 256x32)  2,028,146 um2
#   tiles (4 x 522.24 x 725.76 um)                               1,516,074 um2
#   total                                                        3,831,716 um2
#   core at 56%                                                  6,842,350 um2
#
# That is 2,924.6 x 2,339.7 um, taken to 6,093 sites of 0.48 um and 619 rows
# of 3.78 um: 2,924.64 x 2,339.82 um, 56.0% and 1.2499:1. The margins keep
# the die at 1.25:1 as well (2,953.44 x 2,362.50 um). The aspect below is
# height over width. Port buffers, repair and the clock tree may take the
# placed utilization to 62% at most.
set flow(utilization)        0.56
set flow(utilization_band)   0.01
set flow(placed_utilization) 0.62
set flow(aspect)             0.80
set flow(core_width)         2924.64
set flow(core_height)        2339.82
set flow(core_margin)        {14.40 11.34}

# Routing tracks on the cells' own grid
set flow(track_layers)       {Metal1 Metal2 Metal3 Metal4 Metal5}
set flow(track_pitch)        {0.48 0.42}

set flow(signal_layers)      {Metal1 Metal5}

# ============================================================================
# Macros
# ============================================================================

# SRAMs turn R90 or R270 in the spine and the west band, MX in the south row;
# tiles 1 and 3 are mirrored about the vertical axis.
set flow(macro_orients)    {R0 MX MY R90 R270}
set flow(place_script)     flow/conv_top.macros.tcl
set flow(keepouts)         {}

# Margins of the macro plan, in um. The halo is a hard keep-out around every
# SRAM and tile. The tile channel is the plain channel between tiles 0 and 2
# (1 and 3), closed by the halos of both. The west band holds the parameter
# and pooled-sum SRAMs beside a strip for the port logic, and what is left of
# the width goes in equal parts to the west, center and east spine channels.
set flow(macro_halo)       10.0
set flow(tile_channel)     20.0
set flow(io_strip)         100.0
set flow(band_channel)     60.0
set flow(east_margin)      30.0

# ============================================================================
# Scan
# ============================================================================

set flow(scan_twins) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flow(scan_enable) scan_en

# Eight chains, two through each tile. The top's own flops are shared out
# by location behind the tile exits. A lockup latch follows each tile exit
# and each change from clk to axil_clk.
set flow(scan_inputs) {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}
set flow(scan_outputs) {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}
set flow(scan_clocks)   {clk axil_clk}
set flow(scan_tiles)    {u_tile0 u_tile1 u_tile2 u_tile3}
set flow(synchronizers) {
    {u_core_reset.sample u_core_reset.stable}
    {u_axil_reset.sample u_axil_reset.stable}
}

# The top's clock gates stay where placement put them
set flow(entry_gates) 0

# Repair leaves nets under case analysis alone. The scan stage lifts the
# case of scan_en, as the later stages do, and that of test_mode, whose
# inverted net reaches SRAM enables across the die and had a slew of 2.5 ns.
set flow(scan_free_controls) {scan_en test_mode}

# ============================================================================
# Clock tree
# ============================================================================

# The SRAMs stay sinks of the tree builder, which clocks them up to 2 ns
# ahead of the registers. Hung on the register tree instead, behind buffers
# of their own, their read paths missed setup by 1.1 ns.
#
# IHP's SRAMs need hold repaired with 0.1 ns in hand.
set flow(hold_margin) 0.10

# The root's sinks (165 gates, 17 SRAM clock pins, 50 registers) lie apart
# across the die, and with clusters of 60 um most of them took a leaf buffer
# of their own. Clusters of up to 150 um share them, and a skew bound of
# 0.4 ns in place of 0.2 ns lets the shared leaves reach gates of unequal
# depth. At the clock tree stage the root took 163 buffers with both, 289
# with the wider clusters alone and 232 with the looser bound alone.
set flow(clock_skew)        0.40
set flow(cluster_diameter)  150

# The flow leaves scan_en free, so that the shift paths get hold repair, and
# holds test_mode at 0 as in the functional mode. test_mode only selects the
# raw resets and holds the SRAM enables, which no mode times as data.
set flow(free_controls) {scan_en}

# axil_clk is delayed at its root by buffers until its registers meet the
# clk registers of the AXI4-Lite block, where the two clocks cross.
set flow(delayed_clock)      axil_clk
set flow(crossing_clock)     clk
set flow(crossing_registers) u_axil_regs.*
set flow(delay_buffer)       sg13g2_buf_4
set flow(delay_name)         axil_delay

# ============================================================================
# Routing
# ============================================================================

# The tile's abstract carries no antenna values, so a diode stands beside
# each tile input and beside each gate that a tile output drives.
set flow(antenna_blocks) {u_tile0 u_tile1 u_tile2 u_tile3}

# Global route capacity taken off each layer. The corners of the channels
# between the tiles carry the vertical wires that pass the tiles, so Metal2
# and Metal4 keep more of their tracks than in the tile.
set flow(layer_adjustments) {
    Metal2 0.50
    Metal3 0.15
    Metal4 0.10
}

# The routes lengthen the clock to the SRAMs more than the data into them,
# and the write data of the pooled-sum SRAM has a hold requirement of
# 0.95 ns, so hold is repaired again on the global routes. There a margin of
# 0.25 ns took 3,063 buffers and 0.15 ns took 766. The misses that the
# routed wires show are mended by the repair on the extracted layout.
set flow(route_hold_margin) 0.15

# ============================================================================
# Pins
# ============================================================================

# Every port is on the west edge, in eight equal bands from south to north:
# the scan chains, the input stream, clocks, resets and test controls at
# mid-height, the register interface, and the output stream beside the
# requantizer.
set flow(pin_edge)  west
set flow(pin_layer) Metal3
set flow(pin_bands) {
    {scan_in[7:0] scan_out[7:0]}
    {s_axis_tdata[31:0]}
    {s_axis_tdata[63:32] s_axis_tkeep[7:0] s_axis_tlast s_axis_tvalid s_axis_tready}
    {clk rst_n scan_en test_mode axil_rst_n axil_clk}
    {s_axil_awaddr[11:0] s_axil_awvalid s_axil_awready s_axil_wdata[31:0]
     s_axil_wstrb[3:0] s_axil_wvalid s_axil_wready s_axil_bresp[1:0]
     s_axil_bvalid s_axil_bready}
    {s_axil_araddr[11:0] s_axil_arvalid s_axil_arready s_axil_rdata[31:0]
     s_axil_rresp[1:0] s_axil_rvalid s_axil_rready irq}
    {m_axis_tdata[31:0]}
    {m_axis_tdata[63:32] m_axis_tkeep[7:0] m_axis_tlast m_axis_tvalid m_axis_tready}
}

# ============================================================================
# Power grid
# ============================================================================

set flow(supply_nets) {VDD VSS}
set flow(grid_script) flow/conv_top.pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# The free area is mostly spine channel. A low target density lets the
# capture registers spread along the SRAM pin edges instead of piling up.
set flow(place_density) 0.55
set flow(dont_use)      {sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp* sg13g2_sdfbbp_1}
