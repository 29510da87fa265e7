# =============================================================================
# extract.tcl
# Parasitics of the routed top for eco.tcl
# =============================================================================

# A session of its own, because extract_parasitics drops the router's
# patches from the database that it runs on.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
