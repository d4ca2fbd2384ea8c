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
# at the tile's registers, as the specification derives it
set tile_input_budget   5.5
set tile_output_budget  5.5
