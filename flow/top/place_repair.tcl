# =============================================================================
# place_repair.tcl
# Setup repair once the placement is legal
# =============================================================================

# Runs as POST_DETAIL_PLACE_TCL, so that 3_place.odb carries the repair. The
# stock flow repairs setup only after the clock tree, and the moved segment
# nodes leave long wires to the hub that the resizer has only buffered for
# slew.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
puts "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
