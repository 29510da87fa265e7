# =============================================================================
# cts_repair.tcl
# Port budgets on the built tree, then repair
# =============================================================================

# Runs as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING set. The SDC's port delays
# count from the mean arrival at the registers, which exists only once the
# tree is built, so the SDC is read again here. SDC_FILE is unset by this
# stage, so its path comes in as TILE_SDC.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
