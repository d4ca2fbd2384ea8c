# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr options of the back-end stages
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless it is bounded. Sign-off
# wants the port registers within 300 ps of the mean arrival.
set hooks(clock_tree) {-max_skew 0.2}
