# ----------------------------------------------------------------------------
# flow_unconstrained.sdc  Tile constraints with untimed compare outputs
# ----------------------------------------------------------------------------

# Deliberately bad: the compare outputs lose their output delays, so their
# ports are unconstrained endpoints and the floorplan step must stop.
source constraints/conv_tile.func.sdc
unset_output_delay -clock clk [get_ports {cmp_below[*]}]
