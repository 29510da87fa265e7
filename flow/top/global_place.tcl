# =============================================================================
# global_place.tcl
# Groups moved, then the top's chains stitched
# =============================================================================

# The chains are cut by location, so they are stitched only once the segment
# nodes and the hub stand on their channels.
source [file join [file dirname [info script]] segment_place.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
