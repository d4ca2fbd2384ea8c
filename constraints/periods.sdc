# ----------------------------------------------------------------------------
# periods.sdc  Clock periods and the budgets derived from them
# ----------------------------------------------------------------------------

# Read by every mode constraint of both levels with a path from the project
# root, and by the scripts that need a period. Keep it to plain set and expr
# lines, so that a bare Tcl shell can read it too.

# ============================================================================
# Functional mode
# ============================================================================

set clk_period       8.00

# clk divided by two in the chip's clock unit, rising edges aligned
set axil_clk_period  [expr {2 * $clk_period}]

# ============================================================================
# Scan shift mode
# ============================================================================

# The clock unit bypasses its divider, so both clocks run at the tester's period
set shift_period     40.0

# ============================================================================
# Tile port budgets
# ============================================================================

# The share of each clk period outside the tile, from the mean clock arrival
# at the tile's registers. Derived for this clk period in the specification,
# section 7.2, and repeated in the tile's sign-off configurations.
set tile_input_budget       5.0
set tile_output_budget      5.5

# The chain inputs come straight from the top's scan ports, so their budget
# is the top's own port budget plus the wire across the top.
set tile_scan_input_budget  6.25
