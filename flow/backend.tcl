# ----------------------------------------------------------------------------
# backend.tcl  Settings of scan, clock tree, routing and finishing
# ----------------------------------------------------------------------------

set flow(max_fanout)         8

# ============================================================================
# Scan
# ============================================================================

set flow(scan_flops)         sg13g2_sdfrbpq_*
set flow(scan_input_buffer)  sg13g2_buf_2
set flow(lockup_latch)       sg13g2_dllrq_1
set flow(tie_high)           sg13g2_tiehi
set flow(clock_gate)         sg13g2_slgcp_1
set flow(clock_gate_enable)  GATE

# ============================================================================
# Clock tree
# ============================================================================

set flow(corner_libs) {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set flow(clock_buffers)      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set flow(clock_root_buffer)  sg13g2_buf_8
set flow(cluster_size)       8
set flow(setup_margin)       0.05
set flow(hold_buffer_limit)  10.0

# Misses left on the extracted routed layout are repaired with this hold
# margin
set flow(eco_hold_margin)    0.05

# ============================================================================
# Routing
# ============================================================================

set flow(antenna_diode)      sg13g2_antennanp
set flow(antenna_iterations) 5
set flow(antenna_margin)     15

# Plain fill only, since the decap cells break M1.b
set flow(fill_cells)         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
