# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr options of the back-end stages
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless it is bounded. Each
# level's settings give the bound as flow(clock_skew).
set hooks(clock_tree) [list -max_skew $flow(clock_skew)]

# A placement seed other than laypnr's default of 1 draws another layout of
# the same design, to measure the spread of results between layouts.
if {[info exists ::env(FLOW_SEED)] && $::env(FLOW_SEED) ne ""} {
    set hooks(global_placement) [list -random_seed $::env(FLOW_SEED)]
}
