# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr options of the back-end stages
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless it is bounded. Each
# level's settings give the bound as flow(clock_skew).
set hooks(clock_tree) [list -max_skew $flow(clock_skew)]
