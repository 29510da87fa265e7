# =============================================================================
# liberty.tcl
# Kit libraries of one corner
# =============================================================================

# corner is SS, TT or FF, and flavors the list of ASAP7_USE_VT (LVT RVT ...).
# The releases are the platform's own, because the kit also ships a later
# SIMPLE library of RVT at FF.
proc read_corner_libraries {corner flavors} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach flavor $flavors {
        set tag [string map {VT ""} $flavor]
        dict for {group release} $releases {
            set files [glob -nocomplain $directory/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${release}.lib*]
            if {[llength $files] != 1} {
                error "Expected one $group library of $flavor at $corner, found [llength $files]"
            }
            read_liberty [lindex $files 0]
        }
    }
}
