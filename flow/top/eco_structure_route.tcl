# =============================================================================
# eco_structure_route.tcl
# Detailed routing of the structure pass's result
# =============================================================================

# The placed result of the structure pass (eco.tcl) is routed here from
# its guides by a router that reads it afresh (route_afresh in
# eco_route.tcl), and extracted, for the repair pass (eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_structure.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# As in eco.tcl
set_dont_use $::env(DONT_USE_CELLS)

route_afresh $::env(REPORTS_DIR)/5_eco_structure_drc.rpt

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
save_extracted $::env(RESULTS_DIR)/5_5_eco_structure
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_edges
