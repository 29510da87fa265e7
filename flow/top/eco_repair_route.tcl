# =============================================================================
# eco_repair_route.tcl
# Detailed routing of the repair pass's result
# =============================================================================

# The placed result of the repair pass (eco_repair.tcl) is routed here
# afresh and extracted (5_7_eco_repair_routed), for the timing pass
# (eco_timing.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_repair.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# As in eco.tcl
set_dont_use $::env(DONT_USE_CELLS)

route_afresh $::env(REPORTS_DIR)/5_eco_repair_drc.rpt

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The repair pass's margins on the tile inputs hold in this session too
# (eco_repair.tcl).
set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]

save_extracted $::env(RESULTS_DIR)/5_7_eco_repair_routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
report_edges
