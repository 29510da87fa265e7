# =============================================================================
# extract.tcl
# Parasitics of the routed top for eco.tcl
# =============================================================================

# A session of its own, because extract_parasitics drops the router's
# patches from the database that it runs on. By default it extracts the
# routed and filled database before the ECO; eco.tcl names its own
# intermediate database in ECO_EXTRACT_DB and ECO_EXTRACT_SPEF.
set database $::env(RESULTS_DIR)/5_3_fillcell.odb
set spef     $::env(RESULTS_DIR)/5_eco.spef
if {[info exists ::env(ECO_EXTRACT_DB)]} {
    set database $::env(ECO_EXTRACT_DB)
    set spef     $::env(ECO_EXTRACT_SPEF)
}
read_db $database

# Trees built before the trunk buffer had a name of its own carry an
# instance and a net both named clk_trunk, and a SPEF reader then takes the
# net's nodes for the instance's pins (as in final_rc.tcl).
set trunk [[ord::get_db_block] findInst clk_trunk]
if {$trunk ne "NULL"} {
    $trunk rename clk_trunk_buffer
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
