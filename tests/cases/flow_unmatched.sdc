# ----------------------------------------------------------------------------
# flow_unmatched.sdc  Tile constraints with an exception on no port
# ----------------------------------------------------------------------------

# Deliberately bad: the tile has no port of this name, so the exception
# matches nothing and the floorplan step must stop.
source constraints/conv_tile.func.sdc
set_false_path -hold -from [get_ports psum_valid]
