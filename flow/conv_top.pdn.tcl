# ----------------------------------------------------------------------------
# conv_top.pdn.tcl  Power grid of the top
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM supply pins
# ============================================================================

# VDD! feeds the periphery and VDDARRAY! the bit cells, both from VDD
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# ============================================================================
# Power layer tracks
# ============================================================================

# Signals stop at Metal5, so the floorplan makes no tracks on the top metals.
# Straps are snapped to these, at the technology's own pitch and offset.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ============================================================================
# Standard cells
# ============================================================================

# Metal1 rails, joined by TopMetal1 straps and a TopMetal2 mesh, whose
# straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Tiles
# ============================================================================

# The tile's supply pins are its Metal5 stripes. The core grid's TopMetal1
# straps cross them and are joined to each one.
define_pdn_grid -name tiles -macro -cells conv_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# ============================================================================
# SRAMs
# ============================================================================

set srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Unrotated: their Metal4 supply pins run north-south, so Metal5 straps
# cross them. The pitch puts two straps of each net over the 38.8 um VDD!
# band at the pin edge.
define_pdn_grid -name sram_rows -macro -cells $srams -orient {R0 MX MY R180} \
    -grid_over_boundary
add_pdn_stripe -grid sram_rows -layer Metal5 -width 2.00 -pitch 15.12 -offset 4.00
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

# Rotated: their Metal4 supply pins run east-west, parallel to Metal5, so
# TopMetal1 straps reach down to them through stacked vias.
define_pdn_grid -name sram_columns -macro -cells $srams -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary
add_pdn_stripe -grid sram_columns -layer TopMetal1 -width 2.20 -pitch 15.12 -offset 4.00
add_pdn_connect -grid sram_columns -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_columns -layers {TopMetal1 TopMetal2}

pdngen
