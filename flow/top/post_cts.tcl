# =============================================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# =============================================================================

# Runs as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING set. The port delays of
# the SDC count from the mean arrival at the registers, which only exists
# once the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
