# ----------------------------------------------------------------------------
# conv_tile.tcl  Layout settings of the hardened tile
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The core holds the first synthesis of the tile, 228,330 um2 with every flop
# as its scan twin, at 62%: 368,270 um2, 1.4 times as tall as it is wide, or
# 512.9 x 718.0 um. That is taken to 1068 sites of 0.48 um and 190 rows of
# 3.78 um. The RTL as committed synthesizes to 229,838 um2, which fills the
# same core to 62.4%. Port buffers and repair may take the placed cells to
# 70% at most.
set flow(utilization)        0.62
set flow(utilization_band)   0.01
set flow(placed_utilization) 0.70
set flow(aspect)             1.4
set flow(core_width)         512.64
set flow(core_height)        718.20
set flow(core_margin)        {4.80 3.78}

# Routing tracks on the cells' own grid
set flow(track_layers)       {Metal1 Metal2 Metal3 Metal4 Metal5}
set flow(track_pitch)        {0.48 0.42}

set flow(signal_layers)      {Metal1 Metal4}
set flow(macro_orients)      {}
set flow(keepouts)           {}

# ============================================================================
# Scan
# ============================================================================

# Synthesis maps to plain flops; each becomes its scan twin with the scan
# enable on scan_en and the scan input on its own output until the chains
# are stitched.
set flow(scan_twins) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flow(scan_enable)        scan_en

# Two chains, split at the median height, each from its scan input on the
# east edge out to the west edge and back, in bands of two rows
set flow(scan_inputs)        {scan_in[0] scan_in[1]}
set flow(scan_outputs)       {scan_out[0] scan_out[1]}
set flow(scan_clocks)        clk
set flow(scan_tiles)         {}
set flow(synchronizers)      {}
set flow(scan_band)          7.56

# Each clock gate whose enable comes straight from a flop is placed with
# that flop beside the clock port, two pairs a row, 12 um in from the core
# edge to leave the port buffers their place.
set flow(entry_gates)        1
set flow(clock_port)         clk
set flow(gate_columns)       2
set flow(gate_offset)        12.0

# The scan stage repairs the tile with scan_en held at 0
set flow(scan_free_controls) {}

# ============================================================================
# Clock tree
# ============================================================================

# From the clock tree on, the flow times the tile with scan_en free, so that
# the chains' shift paths get hold repair along with the functional ones.
# Sign-off holds it by case analysis in each of its modes.
set flow(free_controls)      {scan_en}
set flow(hold_margin)        0.05

# The trunk carries the ungated port registers and the gates of the short
# branches, which the tree builder delays to the deep shadow and threshold
# branches. A skew bound of 0.35 ns in place of 0.2 ns halves the trunk (69
# to 33 buffers) and keeps every register within 0.22 ns of the others at
# the slow corner, inside sign-off's 300 ps from the mean on port registers.
set flow(clock_skew)         0.35

# Sinks within 60 um share a leaf buffer. Wider clusters take buffers out of
# the lanes' gated branches, which run with the lanes' work, and leave the
# trunk as it is.
set flow(cluster_diameter)   60

# One clock, so no crossing to balance
set flow(delayed_clock)      {}

# ============================================================================
# Routing
# ============================================================================

# Global route capacity taken off each layer
set flow(layer_adjustments) {
    Metal2 0.65
    Metal3 0.15
    Metal4 0.15
}

# No hardened blocks, so no diodes at their pins. Hold is repaired after the
# clock tree and on the extracted layout, not on the global routes.
set flow(antenna_blocks)     {}
set flow(route_hold_margin)  {}

# ============================================================================
# Pins
# ============================================================================

# All pins face the spine on the east edge. The edge is cut into 17 equal
# bands, from south to north: lanes 0 to 7, the shared control band at
# mid-height, lanes 8 to 15. Each lane band holds its weight byte, enable
# and compare bit; chain h leaves at lane 8h and enters at lane 8h+7.
set flow(pin_edge)           east
set flow(pin_layer)          Metal3
set flow(pin_bands) {
    {w_data[7:0]     en_lane[0]  cmp_below[0]  psum_out[23:0]}
    {w_data[15:8]    en_lane[1]  cmp_below[1]}
    {w_data[23:16]   en_lane[2]  cmp_below[2]}
    {w_data[31:24]   en_lane[3]  cmp_below[3]}
    {w_data[39:32]   en_lane[4]  cmp_below[4]}
    {w_data[47:40]   en_lane[5]  cmp_below[5]}
    {w_data[55:48]   en_lane[6]  cmp_below[6]}
    {w_data[63:56]   en_lane[7]  cmp_below[7]  psum_in[23:0]}
    {act_data[7:0] ctl_first ctl_last ctl_mode[1:0] psum_shift
     ctl_thr_load clk rst_n scan_en scan_in[1:0] scan_out[1:0]}
    {w_data[71:64]   en_lane[8]  cmp_below[8]  psum_out[47:24]}
    {w_data[79:72]   en_lane[9]  cmp_below[9]}
    {w_data[87:80]   en_lane[10] cmp_below[10]}
    {w_data[95:88]   en_lane[11] cmp_below[11]}
    {w_data[103:96]  en_lane[12] cmp_below[12]}
    {w_data[111:104] en_lane[13] cmp_below[13]}
    {w_data[119:112] en_lane[14] cmp_below[14]}
    {w_data[127:120] en_lane[15] cmp_below[15] psum_in[47:24]}
}

# ============================================================================
# Power grid
# ============================================================================

# Metal1 rails, and a Metal5 stripe over each rail that is also a supply pin
# of the tile. Each rail joins its stripe through single-cut stacks every 48
# tracks, which leaves 47 of 48 Metal2 and Metal4 tracks free to cross it.
# The pads between two cuts are 0.20 x 0.72 um, the least width and area of
# Metal2 to Metal5. One Metal4 strap of each net, at the west edge, joins
# the stripes so that each supply net is one piece.
set flow(supply_nets)        {VDD VSS}
set flow(rail_width)         0.44
set flow(stripe_layer)       Metal5
set flow(stripe_width)       1.20
set flow(stack_pitch)        23.04
set flow(stack_cuts)         {Via1 Via2 Via3 Via4}
set flow(stack_cut)          0.19
set flow(stack_pad)          {0.20 0.72}
set flow(rail_enclosure)     {0.05 0.01}
set flow(join_layer)         Metal4
set flow(join_width)         1.20

# ============================================================================
# Placement
# ============================================================================

set flow(place_density)      0.70
set flow(dont_use)           {sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp* sg13g2_sdfbbp_1}
