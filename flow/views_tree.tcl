# ----------------------------------------------------------------------------
# views_tree.tcl  Views of a level after its clock tree
# ----------------------------------------------------------------------------

# The SDC's port budgets then count from the tree's mean arrival, and the
# clocks are propagated, so the models carry the tree's latency.
set ::clock_tree_built 1
source flow/views.tcl
