# =============================================================================
# extract.tcl
# Parasitics of the filled tile for eco.tcl
# =============================================================================

# A session of its own, because extract_parasitics drops the router's
# patches from the database it runs on, and eco.tcl writes its database back.
set results [file dirname $::env(TILE_FINAL)]
read_db $results/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_eco.spef
