# =============================================================================
# legalizer.tcl
# Placement's legalizer reach for the stock steps
# =============================================================================

# The tree and global route steps legalize with the default reach of 27 um,
# which cannot take a clock or repair buffer off the track buffer cluster
# (77 um without rows). Their call is wrapped so that it gets the reach of
# the placement whenever it names none. DETAIL_PLACEMENT_ARGS is erased in
# those stages, so the value is repeated here.
if {[info commands ::stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {60 30}
        }
        ::stock_detailed_placement {*}$args
    }
}
