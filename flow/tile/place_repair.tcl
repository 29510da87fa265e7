# =============================================================================
# place_repair.tcl
# Setup repair once the placement is legal
# =============================================================================

# Runs as POST_DETAIL_PLACE_TCL, so that 3_place.odb, from which the clock
# tree step starts, carries the repair. The stock flow repairs setup only
# after the tree, and the placed slack would otherwise show wire loads that
# resizing removes.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
puts "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
